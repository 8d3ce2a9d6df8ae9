Release 1.3
===========

Release 1.3 is release 1.2 (commit 1cf2232) with a metal-only ECO on its
routed database: a counter clear also clears PHASE_SLIP, and ID reads
0x4c525832 (runs/eco_slip_clear.rst, doc/integration.rst).

Release run
-----------

The release run, in a clean clone with an empty build folder, has not been
made yet at this commit.
