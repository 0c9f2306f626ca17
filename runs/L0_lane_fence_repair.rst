.. ==========================================================================
.. L0_lane_fence_repair.rst : lane placement lost timing to fence legalization
.. ==========================================================================

=====================================
Run L0: repair buffers outside fences
=====================================

The first placement of the lane (early RTL at ``DEPTH`` 16) missed the
period by 1.5 ns although the netlist had slack before placement.

============ ============ ============
Figure       Before fix   After fix
============ ============ ============
WNS (ns)     -1.518       -0.528
TNS (ns)     -6.583       -2.711
============ ============ ============

Timing-driven global placement kept 1,254 of its own repair buffers. They
belong to no replica group, so legalization moved them out of the fenced
stripes and added 24% to the wirelength. ``global_placement
-keep_resize_below_overflow 0`` drops those buffers before legalization, and
the repair after placement puts each new buffer in its net's group. The
wirelength added by legalization fell to 5%.

The worst path after the fix ran from ``fw_valid`` through the CRC to
``gl_wr_data[6]`` in 26 levels. The lane RTL was reworked before run L1, and
that path no longer appears among the worst.

The first run took 32 minutes, of which 20 were system time while the machine
was short of memory. Reruns of the same placement took 1.7 to 2.5 minutes.
