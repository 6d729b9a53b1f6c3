{
  "top": "saimaa_demod",
  "files": [
    "build/header/rtl/acs_array.v",
    "build/header/rtl/acs_unit.v",
    "build/header/rtl/bank_fft.v",
    "build/header/rtl/bank_reader.v",
    "build/header/rtl/clock_gate.v",
    "build/header/rtl/corner_turn.v",
    "build/header/rtl/deinterleaver.v",
    "build/header/rtl/dif8_butterfly.v",
    "build/header/rtl/dif8_rotate.v",
    "build/header/rtl/dif8_stage.v",
    "build/header/rtl/egress.v",
    "build/header/rtl/frame_pointers.v",
    "build/header/rtl/header_check.v",
    "build/header/rtl/hop_control.v",
    "build/header/rtl/ingress_fifo.v",
    "build/header/rtl/metric_packer.v",
    "build/header/rtl/mixer.v",
    "build/header/rtl/nco_table.v",
    "build/header/rtl/polyphase_filter.v",
    "build/header/rtl/rank_sorter.v",
    "build/header/rtl/ready_queue.v",
    "build/header/rtl/sram_128x64.v",
    "build/header/rtl/sram_256x64.v",
    "build/header/rtl/sram_64x28.v",
    "build/header/rtl/synchronizer.v",
    "build/header/rtl/tone_energy.v",
    "build/header/rtl/tone_fft.v",
    "build/header/rtl/viterbi.v",
    "build/header/rtl/write_queue.v",
    "build/header/rtl/saimaa_demod.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fe_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "saimaa_demod_tb",
    "files": [
      "build/header/tb/saimaa_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/header/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/header/tests/cases",
      "+test=saturated +cases=build/header/tests/cases",
      "+test=single_frame +cases=build/header/tests/cases",
      "+test=reset_mid +cases=build/header/tests/cases",
      "+test=reset_short +cases=build/header/tests/cases",
      "+test=fe_late +cases=build/header/tests/cases",
      "+test=overrun,read_overwrite,queue_full +cases=build/header/tests/cases",
      "+test=malformed,reset_epoch,header_between,header_inside +cases=build/header/tests/cases",
      "+test=config,config_order +cases=build/header/tests/cases",
      "+test=status_frame +cases=build/header/tests/cases",
      "+test=ties,current_subband +cases=build/header/tests/cases",
      "+test=backpressure,repeat_hops +cases=build/header/tests/cases"
    ]
  },
  "spec": "build/header/doc/interface.rst",
  "model": "build/header/model/saimaa_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault Tolerant Spaceborne Computer Study, Preprocessor Design"
    ]
  }
}
