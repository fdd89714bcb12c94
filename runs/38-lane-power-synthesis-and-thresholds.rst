Lane power: synthesis by the workload, and thresholds by slack
==============================================================

After the three attempts of runs/31 and runs/33 the lane drew 13.287 mW at
TT in the workload against the release's goal of 13.0 mW. The power tables
of the record run (runs/36) left two parts that no gate cuts: the datapath's
logic (6.05 mW) and the registers (5.41 mW, their clock pins 3.3 mW of it).
Two measures address them, each judged by the sign-off command's power check
on a routed lane. All runs used 4 threads for layout and 4 cores for the
sign-off command, on 2026-12-27, in clones of commit b6a5363 with the
changes that commits f2bd75b, 5e99207 and 6e96688 then made.

Synthesis weighed by the workload
---------------------------------

The synthesis program can weigh power beside area. With a dump of the ports
at work it runs the design on them and chooses cells and structure by what
switches; without one, it takes the inputs to toggle at random. The bench's
workload run (``+test=workload``) on the RTL, the run whose activity the
sign-off command's power check reads at lane 0, gives the dump:
``flow/activity_dump.sv`` runs beside the bench as a second top and dumps
``zomba_fe_tb.dut.u_lane_0`` (12,535 core cycles, under a second). Clock
gating in synthesis stays off, so every gate is still an RTL instance.

Synthesis alone, with the same dump for each weight (estimates of the
synthesis program at SS with ideal clocks, no tree and wires by fan-out):

.. list-table::
   :header-rows: 1

   * - Weight (1% of power worth w% of area)
     - Cells
     - Area (um2)
     - Power estimate (mW)
     - Worst slack estimate (ps)
   * - none (head)
     - 26,754
     - 3,771.6
     - 10.85
     - -71
   * - 0.3
     - 27,466
     - 3,835.5
     - 10.13
     - -98
   * - 1
     - 27,497
     - 3,850.0
     - 9.89
     - -123
   * - 3
     - 28,922
     - 3,955.0
     - 9.77
     - -101

Weights 0.3 and 1 were laid out to the final stage and measured. Weight 3
was not laid out: it added 105 um2 more for 1% less by the estimate.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells, routed area
     - Final setup SS / hold FF (flow)
     - Power
   * - head (runs/36)
     - 30,241, 4,193 um2
     - +6.7 / +8.8 ps
     - 13.287 mW
   * - weight 0.3
     - 30,640, 4,234.1 um2 (60.3%)
     - +5.9 / +8.8 ps
     - 13.225 mW
   * - weight 1
     - 30,553, 4,238.8 um2 (60.4%)
     - +4.5 / +8.6 ps
     - 13.044 mW

By group (sign-off power tables, mW): XOR and XNOR cells 0.373 to 0.231,
inverters 0.972 to 0.934, hold buffers 0.129 to 0.113, the tree 1.578 to
1.511; registers, adders and the other logic unchanged within 0.01. The
tree's figure moves by up to 0.07 mW between layouts of the same RTL (1.644
at weight 0.3), so only the logic's 0.2 mW is the weight's own saving.
Weight 1 is kept. Its placed lane fills 58.9% of the core, inside the
floorplan check's band of 56% to 60%.

``make lane-synth lane-equivalence`` with the committed Makefile gave the
same netlist as the trial, byte for byte, and the equivalence checker proved
the placed lane equal to its RTL (EQUIVALENT, exit 0).

Thresholds by slack on the routed lane
--------------------------------------

An RVT cell draws less internal power for each edge than its LVT twin, and
an LVT cell less than its SLVT twin. With the weighted lane's final layout
and the sign-off power script's session, moving every flop to RVT gave
12.776 mW (-0.268), every SLVT logic cell to LVT -0.103 mW more, and every
LVT logic cell to RVT -0.25 mW more: bounds, since timing allows only part.
At SS an RVT ``SDFHx1`` is about 20 to 25 ps slower from clock to output and
10 ps slower in setup than the LVT one. The repair's power recovery had
saved nothing here (runs/33), because it judges area and a twin of another
threshold has the same area.

``flow/vt_recovery.tcl`` is a stage between route and final. On the routed
database, extracted again after every change, it runs three passes: flops
from LVT to RVT where their worst path has 60 ps of setup slack at SS, logic
from SLVT to LVT at 40 ps, logic from LVT to RVT at 60 ps. After each batch
it times the lane again and takes back every swap on or beside a path that
fell under 20 ps of setup (or under its own slack, if it had less) or under
10 ps of hold, at the fast corner and in shift mode, until none is left. A
path with no swap on it may lose up to 2 ps, from the smaller clock pins of
RVT flops; otherwise the swaps in its fan-in cone go back. The clock network
(248 cells), the cells between the ports and the first or last registers,
the spare cells and the dont-touch cells keep their thresholds: 1,919 cells.
A twin has the same outline and pins, so no wire moves.

On the weighted lane (81 s):

.. list-table::
   :header-rows: 1

   * - Pass
     - Swapped
     - Taken back
   * - flops, LVT to RVT
     - 2,378
     - 12, in one round
   * - logic, SLVT to LVT
     - 1,461
     - 5, in one round
   * - logic, LVT to RVT
     - 3,691
     - 82, in two rounds

The third pass's count held 1,265 cells without a timed pin, the lane's
1,232 taps and 30 tie cells among them, which the stage moved to RVT too.
The lane's own checks passed with them, but the top's well check counts
only the tap masters that the top uses, and the first record run found
1,640 of the lanes' n-wells untied at the top (runs/39). Since commit
3b8b777 only plain logic cells and registers with a timed pin move; the
same lane then keeps 2,344 of 2,426 logic swaps in the third pass, the
same logic cells as before, and its taps and ties stay as placed.

The flow's worst setup at SS went from +4.5 to +3.6 ps and hold at FF from
+8.6 to +8.5 ps; SLVT fell from 11.7% to 6.9% of the cells. The sign-off
command's checks on that final layout:

* power: 12.795 mW against 13.044 mW before the stage;
* slack: setup +12.2 ps, hold +8.3 ps, 30 of 30 items;
* electrical 13 of 13, clocks 13 of 13;
* the barred-cell check passes on the placed and the final DEF, with the
  RVT scan twins allowed as placed on purpose.

``make test-vt-recovery`` runs the stage on the routed lane with
``tests/cases/fault_recovery_worst_path.tcl``, which moves the cells of the
worst setup path to RVT behind the passes, and the stage stops as it must:
``CHECK FAILED: recovery: worst slacks -333.0 and 8.5 ps, from 4.5 and 8.6
ps`` (89 s).

Together the two measures take the lane from 13.287 to 12.795 mW, under the
goal of 13.0 mW, and the lanes with the top's own cells (11.79 mW) to about
114.2 mW against 117 mW. The record run of release 1.2 (runs/39) measures
them again on a fresh clone.

Not run or not checked
----------------------

* The trial layouts were built before the stage's report line and its hook
  for test cases were committed; the swaps do not depend on either.
* The top keeps its synthesis without a weight and has no recovery stage:
  its own goal was met (11.79 mW against 13.0 mW).
* No glitch power: the sign-off command's activity comes from a run without
  cell delays, as before.
