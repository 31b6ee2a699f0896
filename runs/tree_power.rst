Clock tree power trials (P1)
============================

Release 1.0 builds its clock tree of ``sg13g2_buf_16`` alone: the tree
builder's log on the rebuild of commit 1543628 says "Root buffer is
sg13g2_buf_16. Sink buffer is sg13g2_buf_16", and the tree has 1,903 of
them under 12,235 clock loads, with 687 dummy loads for balance. Leaf nets
hold at most eight sinks within 60 um (Liberty's fanout limit of 8 holds on
clock nets), which a 16x buffer does not need, and each of its inputs loads
the level above. In the tracked-blink window the tree's cells drew 38.0 mW
of the chip's 92.5 mW at the typical corner.

Each trial is the clock-tree stage alone (``do-cts`` with the hook
``post_cts.tcl``) on copies of 1.0's placed database, four threads. Power
is OpenSTA's at the typical corner with placement parasitics, the activity
table of 1.0's clock-tree netlist from the workload window for every net
outside the tree, the clocks of the constraints for the tree, and each clock
gate's ``GATE`` pin at its measured duty. "Clock network" is the tree's
cells and gates plus the internal power at every register and latch clock
pin. Slews are the worst register clock pin (lockup latches apart), spread
is the 1st to 99th percentile of the ``clk`` register arrivals, and setup is
at the slow corner, where ``jtag_tdo`` alone fails in every trial.

.. list-table::
   :header-rows: 1

   * - trial
     - CTS buffers
     - dummy loads
     - tree (mW)
     - clock network (mW)
     - total (mW)
     - register slew typ / slow (ns)
     - spread typ / slow (ns)
     - hold buffers
   * - 1.0
     - 1,903 buf_16
     - 687
     - 37.95
     - 66.18
     - 92.54
     - 0.059 / 0.083
     - 0.264 / 0.299
     - 480
   * - buf_4 leaves
     - 568 buf_16, 1,335 buf_4
     - 687
     - 22.08
     - 50.07
     - 76.18
     - 0.064 / 0.090
     - 0.206 / 0.244
     - 391
   * - buf_2 leaves
     - 568 buf_16, 1,335 buf_2
     - 687
     - 19.89
     - 47.53
     - 73.62
     - 0.104 / 0.153
     - 0.204 / 0.248
     - 365
   * - buf_8 trunks (``-tree_buf``)
     - 414 buf_16, 154 buf_8, 1,335 buf_4
     - 687
     - 20.90
     - 48.88
     - 75.16
     - 0.064 / 0.090
     - 0.229 / 0.293
     - 424
   * - buf_4 leaves, no dummy loads
     - 568 buf_16, 1,335 buf_4
     - 0
     - 19.03
     - 47.05
     - 73.17
     - 0.064 / 0.090
     - 0.204 / 0.240
     - 410
   * - buf_4 leaves, 100 um clusters
     - 504 buf_16, 1,176 buf_4
     - 180
     - 18.86
     - 46.80
     - 72.99
     - 0.070 / 0.105
     - 0.237 / 0.265
     - 423
   * - buf_4 leaves, 100 um, no dummy loads (chosen)
     - 504 buf_16, 1,176 buf_4
     - 0
     - 18.16
     - 46.12
     - 72.30
     - 0.070 / 0.105
     - 0.238 / 0.266
     - 424
   * - the same at 120 um
     - 504 buf_16, 1,166 buf_4
     - 0
     - 18.12
     - 46.07
     - 72.26
     - 0.074 / 0.109
     - 0.249 / 0.275
     - 439

The chosen setting (``CTS_ARGS`` in ``flow/backend.mk``) saves 20.2 mW,
21.9% of the window's power at the typical corner, with no change of the
RTL. The other trials lost for these reasons:

- ``buf_2`` leaves put one register clock pin at 153 ps at the slow corner,
  and the hook needed 59 trunk-register buffers instead of 31.
- ``buf_8`` trunks put the lag array's lane gates, which the hook hangs on
  trunk taps up to 344 um away, at 168 ps at the typical corner, over the
  150 ps limit.
- Without dummy loads alone, the host output registers ended 357 ps ahead
  of the mean, over the 300 ps port limit. That came from the hook's tap
  search for the early branches, not from the tree, and does not recur in
  the chosen trial (2.356 ns for a target of 2.373).
- ``-balance_levels`` changed nothing, and 120 um clusters saved 0.04 mW
  more for worse slews and spread.

The hook's own buffers draw 0.42 mW in the chosen trial. Smaller sizes
there saved 0.10 mW and raised the worst register clock slew at the slow
corner from 0.090 to 0.139 ns, so they stay. ``fe_clk`` and ``tck`` keep
their latency and skew, since the hook builds their branches. Routing and
extracted parasitics were not part of these trials.
