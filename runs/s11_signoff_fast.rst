s11: whole sign-off of the 1 GHz grade on r09
=============================================

The sign-off command's whole run on the grade's first layout r09 (commit
8a2f0a6; ``make grade-signoff GRADE=fast`` with ``-j 12 --record``, the
views built and committed under ``views/fast/`` first). Its figures are the
grade's rows of ``signoff.csv``. It took 25.6 minutes. The run's summary
lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  crossings    6 of 6 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  electrical   13 of 13 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  corners      11 of 11 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  bench        16 of 16 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 534 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  exceptions   3 of 3 items passed, 601 s
   PASS  clocks       16 of 16 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 602 s
   PASS  sdc          23 of 23 items passed, 602 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  macros       15 of 15 items passed, 657 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  rtl          7 of 7 items passed, 1460 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saimaa_demod_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures against the base's release run (s10), at each design's own period:

.. list-table::
   :header-rows: 1

   * - figure
     - base, s10 (1.111 ns)
     - grade, s11 (1.000 ns)
   * - setup slack at SS
     - +44.7 ps (``u_mixer`` lane B rotation to ``mix_b_i[5]``)
     - +30.7 ps (``u_tone_energy`` pair energy to ``u_rank_sorter.met_value[9]``)
   * - hold slack, worst corner
     - +7.4 ps (FF, ACS decision into survivor SRAM 1's ``wd_in[25]``)
     - +8.0 ps (FF, ACS decision into survivor SRAM 1's ``wd_in[33]``)
   * - output setup at SS
     - +208.8 ps (``out_valid``)
     - +169.1 ps (``out_data[0]``)
   * - worst data slew at SS
     - 115.6 ps
     - 114.0 ps
   * - clock slew at TT (sign-off clocks)
     - 41.4 ps
     - 40.9 ps
   * - port register skew, ``core_clk`` at SS
     - 11.1 ps
     - 16.4 ps
   * - synthesized cells (size check)
     - 36,850
     - 37,208
   * - placed cells
     - 49,100
     - 49,538
   * - cell area
     - 7,496.8 um2
     - 7,564.6 um2
   * - die area
     - 27,647 um2
     - 27,647 um2
   * - power on the workload
     - 61.83 mW
     - 66.38 mW
   * - IR drop, VDD / VSS
     - 1.44% / 1.46%
     - 1.58% / 1.60% (corner-turn SRAMs b1 and b0)
   * - frame latency (bench)
     - 264 cycles
     - 264 cycles
   * - cycles a symbol (bench)
     - 4
     - 4
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

The bench runs the grade with ``+period_ns=1.0``; its workload takes 34,536
``core_clk`` cycles against 31,920 for the base, because ``fe_clk`` stays at
1.25 ns and the same samples arrive over more of the faster cycles.

The power split (``python3 runs/power_split.py build/signoff/saimaa_demod_fast
signoff/saimaa_demod_fast.limits.toml``):

.. code-block:: text

   SRAM clock-pin internal power, 14 macros     37.69 mW  2.69 mW a macro at 1 ns
   SRAM leakage and pin switching                1.86 mW
   per-macro figures added by the analysis      15.60 mW  1.5, 1.0 and 0.4 mW a 256x64, 128x64 and 64x28
   SRAMs together                               55.15 mW  sign-off macro_power_mw 55.15
   clock tree                                    2.35 mW
   registers                                     3.35 mW
   combinational logic                           5.53 mW
   logic, clock tree and leakage together       11.23 mW
   workload power                               66.38 mW  run saimaa_demod_fast, verdict PASS

DRC ran on the 57 of the die's 285 windows that the command samples, with
no violation; the 61,386 markers in the twelve rules that stock blocks also
break are not judged. The rebuilt check found the six committed views of
``views/fast/`` equal to the ones just built.
