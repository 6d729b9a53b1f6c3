{
  "top": "saimaa_demod",
  "files": [
    "rtl/acs_array.v",
    "rtl/acs_unit.v",
    "rtl/bank_fft.v",
    "rtl/bank_reader.v",
    "rtl/clock_gate.v",
    "rtl/corner_turn.v",
    "rtl/dif8_butterfly.v",
    "rtl/dif8_rotate.v",
    "rtl/dif8_stage.v",
    "rtl/egress.v",
    "rtl/frame_pointers.v",
    "rtl/header_check.v",
    "rtl/hop_control.v",
    "rtl/ingress_fifo.v",
    "rtl/metric_packer.v",
    "rtl/mixer.v",
    "rtl/nco_table.v",
    "rtl/polyphase_filter.v",
    "rtl/rank_sorter.v",
    "rtl/ready_queue.v",
    "rtl/sram_128x64.v",
    "rtl/sram_64x28.v",
    "rtl/sram_clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/tone_energy.v",
    "rtl/tone_fft.v",
    "rtl/viterbi.v",
    "rtl/write_queue.v",
    "rtl/wide/deinterleaver.v",
    "rtl/wide/sram_256x128.v",
    "rtl/saimaa_demod.v"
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
      "tb/saimaa_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturated",
      "+test=single_frame",
      "+test=reset_mid",
      "+test=reset_short",
      "+test=fe_late",
      "+test=overrun,read_overwrite,queue_full",
      "+test=malformed,reset_epoch,header_between,header_inside",
      "+test=config,config_order",
      "+test=status_frame",
      "+test=ties,current_subband",
      "+test=backpressure,repeat_hops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saimaa_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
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
