First release sign-off: two own checks failed on the ECO layout
================================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` ran on a clean checkout of
commit ``091b659`` with ``build/`` empty. It took 59 minutes and ended with
13 steps passed and 2 failed. Both layouts were the same, byte for byte in
their DEF, as those of records r10 and r11.

::

  SIGNOFF OPEN debayer_engine (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN debayer_engine_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
  signoff: eco-check-floorplan FAILED
  signoff: eco-equivalence FAILED

Both sign-off configurations were open on the die area goal alone, which
``signoff/pending`` lists. The frozen layout's own checks, the change count,
the clock report with the updated rules, the scan and four-state checks of
the ECO layout, the mutant proofs and both sets of views passed.

Failures
--------

``eco-check-floorplan`` stopped with an error, not a finding::

  Error: check_floorplan.tcl, 232 Invalid method. ... (class dbWire, asked for getShapes)

The check reads wire shapes to find signal routes above met4. The frozen
layout's run reads the placed DEF, which has no wires, so the call was never
made before. The router's odb has no ``getShapes``; the check now reads the
nets of the DEF as text, passes on the ECO layout and fails on a copy with
one net routed on met5.

``eco-equivalence`` ended NOT-EQUIVALENT::

  diagnosis: registers without partner (clock gates): candidate u_luma_pyramid.u_coarse_gate.u_cell_tap_30, ...

The routed netlist holds the copies of each clock gate that the trunk makes,
which the job did not allow. With copies allowed the answer was INCONCLUSIVE,
since a copy's latch can power up apart from the original's; with both
resets held for four clocks of each clock, the ECO netlist was proved equal
to the RTL (EQUIVALENT, exit 0). Sign-off's own ``equiv`` and ``rtl`` had
passed on both netlists.

Record r13 is the run after these fixes.
