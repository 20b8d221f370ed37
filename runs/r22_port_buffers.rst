=====================================================
r22 Port buffers through placement and the clock tree
=====================================================

Run
===

``make global-route`` in the main checkout at commit 0dee4d8, flow stages
with 12 threads, its build folder holding run r18's results. The port
buffers of commit 674f4ad change a file that every stage from the
floorplan on hashes, so make ran the floorplan, grid, global placement,
place and clock tree stages, and was stopped at the start of global route
to land. Global route resumes from this run's clock tree database.

Figures
=======

- Floorplan, grid and global placement databases equal release run r19's
  by sha256: the change adds a procedure only.
- Place stage: 279 signal ports met logic before it, 245 buffers from
  ``buffer_ports`` and 34 at the pins of the scan and test ports, 0 after
  the stage. Its database equals the place stage test of record r21
  (4 threads) by sha256. Placed setup -0.013 ns, TNS -0.013 ns, hold
  -0.671 ns before the tree, as r19.
- Clock tree stage: setup -0.399 ns, TNS -4.19 ns at slow on the
  platform estimate (r19: -0.399 ns, -4.46 ns), hold +0.030 ns at slow
  and +0.029 ns at fast (r19: the same); design area 4,294,747 um2 (62%).

Not run
=======

Global route, detailed route, the ECO stage, sign-off and the own checks:
whether sign-off's port_buffers item passes, and what the buffers cost the
port budgets, is not yet measured.
