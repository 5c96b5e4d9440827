Hand-off constraints without the sign-off's script
==================================================

The flow's port constraints take the clock arrival that the port budgets
count from out of the sign-off's constraint script, which finds the register clock pin
nearest the mean arrival of the routed tree. A chip integrator has no such
file, so the hand-off copy of ``ports.sdc`` could not be read outside this
machine's setup.

The hand-off now writes that pin out. ``flow/handoff_sdc.tcl`` loads the
routed level at one corner with its extracted parasitics, reads the flow's
functional constraints and records each clock's reference pin, one session a
corner. ``scripts/handoff_sdc.py`` then writes the hand-off ``ports.sdc`` with
a table of the three pins for each clock and no ``source`` line.
``scripts/handoff_sdc_check.tcl`` reads the hand-off constraints in a plain
timing session with the kit's Liberty, the hand-off netlist and its SPEF,
after refusing any ``source`` of a file outside the hand-off folder.

The run on the flow of commit a125224 (``make handoff-sdc-check``, build of
this session, stepping A) found different pins at each corner, as sign-off's
one-corner sessions do, and loaded cleanly at all six level and corner pairs:

.. code-block:: text

   hand-off tx_port slow: func constraints loaded, worst setup slack 0.318 ns, worst hold slack 0.143 ns
   hand-off tx_port typ: func constraints loaded, worst setup slack 1.377 ns, worst hold slack 0.067 ns
   hand-off tx_port fast: func constraints loaded, worst setup slack 1.857 ns, worst hold slack 0.018 ns
   hand-off tsn_tx slow: func constraints loaded, worst setup slack 1.315 ns, worst hold slack 0.435 ns
   hand-off tsn_tx typ: func constraints loaded, worst setup slack 2.169 ns, worst hold slack 0.237 ns
   hand-off tsn_tx fast: func constraints loaded, worst setup slack 2.635 ns, worst hold slack 0.101 ns

The check was seen to fail twice on bad inputs: with the flow's own
``ports.sdc`` in the hand-off folder it stopped on the ``source`` line, and
with a reference pin renamed to one that does not exist the timing session
stopped on the missing pin.

These slacks come from a plain session without sign-off's settings, so they
are close to, and not the same as, the sign-off figures. The check shows that
the constraints load and constrain the level; it does not replace sign-off's
timing.
