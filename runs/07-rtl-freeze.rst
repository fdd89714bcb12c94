RTL freeze
==========

The RTL is frozen at commit 10bc773. Later RTL changes need a reason from a
report, a review or a failing test, and the README says which.

Coverage over all bench runs, from the whole sign-off run of the top on that
commit: 99.2% of lines (762 of 768) and 97.8% of branches (262 of 268),
against 90%. What is left: two AHB branches that end an access when the core
domain resets in its wait states, the default arm of the AHB state machine,
the clock controller's branches in shift, and an input FIFO push with the
storage gate closed. Coverage is part of ``make ci`` from this commit on.

The last RTL changes before the freeze, each with its cause:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause
   * - a36748b
     - second write-data stage in the history
     - top placement: -90.6 ps from the write-data register to carrier 7's
       banks (runs/03)
   * - a36748b, then 10bc773
     - per-lane core reset copies, then a reset synchronizer pair per lane
     - top placement: -267.2 ps on the FIFO core reset to lanes 5 to 7
       (runs/03); then the top's gate simulation from random starts, where
       a copy register left each lane's reset released at time 0 and the
       lane's latency assertion fired (runs/06)

Mutants at the freeze, from the whole sign-off runs of runs/06: lane 28 of 30
and 16 of 20 in control, top 27 of 30 and 18 of 20; every survivor is listed with its
reason in runs/04.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.0
     - the fixes of the second review (runs/08)
     - review
   * - 1.1
     - the ID register's low byte becomes the metal revision field, each
       bit driven by a tie cell of its own (``metal_revision``), and bits
       15:8 carry the base-layer release 1.1 (0x5A4F_1100)
     - metal-only readiness: a later metal-only change on the 1.1 base
       layers must be able to show itself in the ID register by rewiring
       one of these ties through a spare inverter

The 1.1 change is the only RTL change of that release. The bench reads the
new ID value in every run that reads the ID, and the case files were
generated again from the model.
