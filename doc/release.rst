Zomba-FE 1.0
============

Release 1.0 of Zomba-FE is the fading engine of one MIMO link as a hard block
for the emulator chip: a top level (``zomba_fe``) in ASAP7 at 1.125 GHz with
eight hardened lanes (``zomba_lane``), 32 history SRAMs and 3 path-state
register files. It is the commit tagged ``v1.0``.

Delivered
---------

``make handoff`` gathers the views of both levels into one folder with a
manifest of the sizes, SHA-256 and commit of its files.

.. list-table::
   :header-rows: 1

   * - View
     - For each level
   * - GDS
     - the top with the lanes merged, the memory cells left empty
   * - Routed database
     - the final stage's database
   * - LEF
     - abstract view
   * - Liberty
     - SS, TT and FF, mode func
   * - Netlist
     - final Verilog after scan insertion
   * - SPEF
     - slow and fast corners
   * - SDC
     - modes func and shift
   * - Skew schedule
     - the built MACRO_EARLY offsets and the paths they serve, for the block
   * - Manifest
     - size, SHA-256 and commit of every file

The documents are the specification, the interface document, the
integration notes, the design review, the skew schedule and the run records.

Sign-off
--------

``make signoff RECORD=1`` was run on a clean clone of commit 464a012 into an
empty build folder (runs/12), and wrote ``runs/signoff.csv``. The release
commit differs from it only in documents and run records, and ``make signoff
RELEASE=1`` on a clean clone of the release commit repeats the build, applies
the release bars and compares every sign-off figure with that record
(runs/13).

.. list-table::
   :header-rows: 1

   * - Check
     - runs/12, commit 464a012
   * - ``zomba_lane``, sign-off command
     - SIGNOFF PASS, 27 checks passed
   * - ``zomba_fe``, sign-off command
     - SIGNOFF PASS, 29 checks passed
   * - the project's own checks, floorplan check and scan shift through the
       routed lane and top
     - all pass

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Lane
     - Top
   * - ``clk_core`` setup slack at SS
     - 0
     - +12.2 ps
     - +27.0 ps
   * - Hold slack at FF
     - 0
     - +10.1 ps
     - +9.6 ps
   * - Outline
     - lane 65.556 x 113.04 um, top at most 153,100 um2
     - 65.556 x 113.04 um
     - 632.988 x 241.380 um, 152,791 um2
   * - Static drop
     - lane 1.0%, top 2.0%
     - 0.31%
     - 1.34%
   * - Power in the workload
     -
     - 13.9 mW
     - 310.9 mW
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     -
     - 496.5 ps
   * - Skew apart from the scheduled offsets, SS and FF
     - 100 ps
     -
     - 53.5 ps, 40.0 ps
   * - MACRO_EARLY as built
     - within 20 ps of -80 ps at SS and -42 ps at FF
     -
     - -77.8 to -71.2 ps, -48.0 to -40.3 ps
   * - Sustained output rate, slowest carrier
     - 61.44 Msps
     -
     - 61.44 Msps
   * - History read address to path sum
     - 12 cycles
     - 10 cycles
     -
   * - Line and branch coverage
     - 90%
     -
     - 99.3% of lines, 97.9% of branches (lane 100%, 100%)
   * - Mutants caught, all and in control
     - 26 of 30, 14 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 17 of 20

Known limitations
-----------------

* The history banks and register files are timed with the kit's typical view
  at every corner, with a 10% derate, so figures through them are estimates.
* The memories have no drawn layout in the GDS. The chip's merge supplies
  them.
* The kit has one set of RC rules, so the slow and fast SPEF are the same
  extraction.
* The constraints source the sign-off command's port budget procedures
  (``/opt/signoff/sdc.tcl``), which are not delivered.
* The drop limits of the two levels take the whole 3% per rail, and
  1.35% of it is left for the chip's grid as built.
* Twelve mutants survive the draws (seven in the lane, five at the top).
  Each is argued, not proved, to change no output (runs/04, runs/10).
* The chip's test wiring between its pins and the block comes out of the
  block's setup slack in mode shift, 244 ps at SS.

Nothing is open in ``signoff/pending``.

Rebuild
-------

On a clean checkout of the release commit, with the programs and versions
given in the tools notes:

.. code-block:: text

   make signoff THREADS=4 JOBS=4

This builds both levels from the RTL to GDS, gathers the hand-off into
``build/handoff``, runs the sign-off command on the lane and then the top,
and runs the project's own checks. It took 64 minutes in runs/12. The hashes
in the manifest identify the views of this release.
