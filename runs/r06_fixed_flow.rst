Run 6: flow with the sign-off fixes, stopped at routing
=======================================================

Run 6 rebuilt the block from a clean build folder at commit 8c363df
(``make flow-finish``), with the fixes that run 5 called for: the scan
outputs' tie cones removed, port buffers, repair margins, the compare-stage
registers without their clock gate, the event register beside decide and the
tree builder's leaf clusters of 40 within 90 um. It was stopped during the
route stage, once run 7 had both of the changes that its global route
called for.

The floorplan check passed on the new placement (45.98% at the floorplan,
8 chains of 617 to 618 and 71 flops, 4394 flops). Setup by stage at ss::

    3_place slow: setup worst 0.054 ns, total 0.000 ns; hold worst 0.523 ns
    4_cts slow: setup worst 0.347 ns, total 0.000 ns; hold worst 0.207 ns
    5_global_route slow: setup worst -1.383 ns, total -314.737 ns; hold worst 0.317 ns

The clock-tree stage repairs setup with a 1.0 ns margin, which global
routing used up and more. The worst path at global route started at the
release queue's read pointer, which selects the head word through a
``mux4_2`` driving the issue logic::

     5    0.14    0.72    2.22    7.96 v _09790_/X (sky130_fd_sc_hd__mux4_2)
     ...
                                 16.26 v u_core.u_issue.wake_used[2]$_DFF_PN0_/D
                                 -1.38   slack (VIOLATED)

The path was launched 4.14 ns and captured 3.14 ns after the clock edge
(0.27 ns of the difference came back as reconvergence pessimism). Both
registers sat behind eight clock buffers from the pin: the root buffer, a
top buffer of the register tree with a single load, five H-tree levels and
the leaf.

Two changes followed, both in run 7: the release queue keeps its head word
in a register (commit a0589dd), and the clock trees are built by the
project's own script (commit f4c46cc).
