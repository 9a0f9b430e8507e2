================================================
Top r11: the valid registered beside each column
================================================

Top r11 is a full build from synthesis with the RTL of commit 09f36a4, in
which the packer registers the stream's valid beside each column, and the
flow of commit 1e972f7. It runs at 4 threads (``make top-report top-cts``)
beside a detailed route of r9 at 10 threads, on the recovered tile's views.
Its global route ran in a scratch copy of the build with the stage of
commit 9fd8e88 (repair_design in the stage's closing hook).

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - top r10
     - top r11
   * - placed WNS / TNS at SS, ideal clocks
     - -286.8 / -160,026 ps
     - -227.9 / -132,312 ps
   * - own cells placed (taps left out)
     - 223,020
     - 222,838
   * - utilization of the rows
     - 33.9%
     - 33.9%
   * - Vt mix after the placement recovery (R / L / SL)
     - 87.9 / 2.9 / 9.2 %
     - 88.0 / 2.9 / 9.1 %
   * - leakage at SS before / after the recovery
     - 8.37 / 6.57 mW
     - 8.36 / 6.56 mW

The placement matches the probe of the same RTL (-227.9 ps). The valid no
longer binds. Column 0's scheduler (its read-win stage to an engine's count,
about 20 levels with fanouts of 23 and 12) and the band's synchronized
reset, which reaches the packer's valid registers through about 440 ps of
repeaters from the synchronizer at x = 353 um, share the worst paths::

  -227.9  g_column[0].u_column/u_scheduler/stage_read_wins[0]$_SDFF_PP0_/QN  g_column[0].u_column/u_scheduler/g_engine[2].count[4]$_SDFFE_PP0P_/D
  -225.4  u_core_reset_sync/q$_DFF_P_/QN                                    u_packer/out_valid[1][2]$_SDFF_PP0_/D

The placement's density map (``img/top_place_r11_density.png``) shows the
four column regions of global placement filled to about the target of
0.68, with the channels between the regions of columns 1, 2 and 3 and the
east end nearly empty. The band as a whole uses 33.9% of its rows.

Clock tree and repair
---------------------

The tree stage took 69 minutes at 4 threads, 45 of them in the setup repair
(timing with propagated clocks on the placement estimate).

.. list-table::
   :header-rows: 1

   * - figure
     - top r10
     - top r11
   * - setup WNS / TNS at SS after the setup repair
     - not recorded
     - -25.2 / -1,357 ps
   * - setup WNS / TNS at SS at the end of the stage
     - -46.7 / -3,581.5 ps
     - -48.7 / -3,330.5 ps
   * - hold WNS at SS / FF
     - +27.4 / +5.0 ps
     - +22.8 / +3.1 ps
   * - hold buffers left in the design
     - 13,744
     - 13,702
   * - registers at SS (min / mean / max, largest distance from the mean)
     - 702.9 / 741.1 / 774.7 ps, 38.1 ps
     - 700.9 / 743.4 / 781.4 ps, 42.5 ps
   * - port registers off their mean at SS / FF
     - 24.6 / 17.5 ps
     - 26.6 / 23.1 ps
   * - largest clock-pin slew at SS, clk
     - 65.2 ps
     - 57.6 ps
   * - SRAM clock leads at SS (median, range)
     - +46.2 ps (-53.3 to +65.1)
     - +45.0 ps (-52.3 to +64.8)
   * - cells (taps in, fill and decap out)
     - 247,546
     - 247,772

Hold is met at both corners and the register arrivals meet the Clocking
section's targets on the placement estimate. The hold repair takes about 23
ps of setup back: the worst setup paths at the end of the stage run from the
packer's output stream registers into column 2's landing registers, and in
column 0's scheduler and the output buffer's select::

   -48.7  u_packer/out_stream[60]$_DFF_P_/QN                 g_column[2].u_column/land_data[300]$_DFF_P_/D
   -27.4  g_column[0].u_column/u_scheduler/stage_write_bank[1]$_DFF_P_/QN  g_column[0].u_column/g_macro[1].write_data[49]$_DFF_P_/D
   -25.9  u_output/select[0]$_DFF_P_/QN                      u_output/dec_data[149]$_DFF_P_/D

The tree stage ran with the SRAM chain script of commit 1e972f7, so its
leads miss as in r10. The west end's feed and the new chain model (commit
50d1cc7) were not in this build.

Reset copies, placement probe
-----------------------------

A placement in a scratch build of commit 5b0093d, in which every unit of the
band takes the core reset from a registered copy of its own, reads -201.1 ps
at SS (TNS -98,241 ps), without the placement's Vt recovery and without the
copies in the column regions (added later, commit a30ba28). The reset no
longer appears among the worst paths. They are now inside the canceller's
first tap, from the canceller's first valid register to the output buffer
at the east end, and in the schedulers of columns 0 and 1::

  -201.1  u_canceller/u_tap1/lane_low_valid$_DFF_P_/QN          u_canceller/out_sample[593]$_DFF_P_/D
  -189.2  g_column[0].u_column/u_scheduler/stage_south[2]$_DFF_P_/QN  g_column[0].u_column/u_scheduler/g_engine[2].count[4]$_SDFFE_PP0P_/D
  -187.0  u_canceller/stage_valid[0]$_SDFF_PP0_/QN              u_output/skipped[1]$_SDFFE_PP0P_/D
  -180.2  g_column[1].u_column/u_scheduler/g_engine[13].count[3]$_SDFFE_PP0P_/QN  g_column[1].u_column/u_scheduler/stage_ahead[5][1]$_DFF_P_/D

The canceller's ``accepted`` crosses the band from x = 43 um to the output
buffer at x = 547 um through about 640 ps of repeaters, the same kind of
path as the valid and the reset before it.

Not run
-------

The tree stage's report was read on the placement estimate only. No
detailed route, ECO or sign-off check ran on r11.
