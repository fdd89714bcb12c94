Top setup slack since the 1.2 base
==================================

The top's worst setup slack at SS fell from +70.4 ps on the layout of the
1.2 base (runs/28, commit 21f7cdb) to +29.6 ps in the record run of release
1.2 (runs/36, commit cfb718f). We timed the worst path of each layout in both
layouts and split the change of the new worst path into clock and data.

Runs, on 2026-12-27, one thread for each timer session. No layout was built
again:

* the build of runs/28, whose hand-off manifest names commit 21f7cdb with a
  clean work tree, and its sign-off folder ``build/signoff/h12_top``. The
  lane's SS view in the build matches the manifest by SHA-256;
* the build of runs/36 (commit cfb718f, clean) and its sign-off folder
  ``build/signoff/zomba_fe``;
* the slack and clock arrival tables that the sign-off's slack check wrote
  for mode func at SS in both folders, read as they stand;
* one OpenROAD timer session on each sign-off folder's layout and SS
  parasitics, with the SS libraries that the slack check read and
  ``constraints/zomba_fe.func.sdc`` (no commit between the two changes it),
  propagated clocks, on-chip variation and recovery checks. Both sessions
  give the slack check's worst setup slack again, +70.4 and +29.6 ps. The
  paths below come from reports such as::

     report_checks -path_delay max -format full_clock_expanded \
       -from {u_reset_fifo_core.stage2$_DFF_PN0_/CLK} \
       -group_path_count 5000 -endpoint_path_count 1

* cell positions from the final DEFs of the two sign-off folders, and the
  macro clock stage's own lines in the clock tree stage logs.

The two worst paths
-------------------

.. list-table:: Setup slack at SS, mode func
   :header-rows: 1

   * - Path
     - 1.2 base, 21f7cdb
     - Record, cfb718f
   * - Carrier 0 ``u_input_buffer.pop_local`` to ``debt[9]``
     - +70.4 ps, worst
     - +168.8 ps
   * - ``u_reset_fifo_core.stage2`` to carrier 7 ``u_input_buffer.sample[14]``
     - +186.3 ps
     - +29.6 ps, worst
   * - Worst of the 432 clk_core endpoints of ``u_reset_fifo_core.stage2``
     - +103.9 ps (carrier 0 ``sample[24]``)
     - +29.6 ps
   * - ``u_path_engine.rec_valid`` to ``u_lane_7/rec_valid``
     - +128.0 ps
     - +43.4 ps, second

The worst path changed. The debt counter of carrier 0's input buffer came
out of the record's netlist and repairs with a different adder (majority
cells in part of the carry chain, which the base built of full adders
alone) and a data path 122.2 ps shorter (649.5 ps against 771.7 ps), so it
left the top of the list. The reset fan-out of the FIFO core synchronizer
was already the base's sixth worst endpoint at +103.9 ps, and its path to
carrier 7's ``sample[14]`` lost 156.7 ps to become the worst.

The reset path
--------------

``u_reset_fifo_core.stage2`` releases the FIFO core reset of all eight input
buffers. The path runs through two inverters, a buffered wire to carrier 7,
the OR gates of that buffer's load conditions, fan-out buffers and the load
logic of bit 14, which loads zero in reset.

.. list-table:: Stage2 to carrier 7 ``sample[14]``, SS, in ps
   :header-rows: 1

   * - Figure
     - 1.2 base
     - Record
     - Change of slack
   * - Launch clock at ``stage2/CLK``, late
     - 495.4
     - 509.6
     - -14.2
   * - Capture clock at ``sample[14]/CLK``, early
     - 426.8
     - 427.8
     - +1.0
   * - Reconvergence credit
     - 30.6
     - 25.1
     - -5.5
   * - Clock to output and two inverters
     - 99.2
     - 93.3
     - +5.9
   * - Buffered wire to carrier 7's reset gates
     - 97.6 (4 buffers)
     - 185.6 (5 buffers)
     - -88.0
   * - Reset gates
     - 192.5 (OR3, AO21, OR3, OR3, OR2)
     - 151.4 (four OR3)
     - +41.1
   * - Fan-out buffers
     - 76.9
     - 92.0
     - -15.1
   * - Load logic of bit 14
     - 121.2 (OA331, NAND2, AO32)
     - 178.3 (OA332, OA211, OAI21, AO32)
     - -57.1
   * - Hold buffers at the D pin
     - 28.1 (one)
     - 52.7 (two)
     - -24.6
   * - Library setup
     - 22.1
     - 22.3
     - -0.2
   * - Slack
     - +186.3
     - +29.6
     - -156.7

The data path grew from 615.5 to 753.3 ps and takes 137.8 ps of the loss.
The clock takes 18.7 ps.

Neither end is behind a gate of release 1.2. Both hang on the free clk_core
register tree, behind the core clock controller's functional gate, the OR at
the controller's output and the MACRO_EARLY delay cells that stand ahead of
the register tree's root. In both layouts the launch takes the root's west
child and the capture its east child, so the credit covers only the part up
to the root:

* base: three delay cells (BUFx16f, BUFx4, BUFx4, 76.8 ps), the root at
  203.7 ps late, then 6 buffers to the launch register (291.7 ps) and 6 to
  the capture register;
* record: two delay cells (BUFx4, BUFx4, 54.3 ps), the root at 179.6 ps
  late, then 7 buffers to the launch register (330.0 ps), the last three of
  them leaf buffers in a row (``clkbuf_leaf_8``, ``_9`` and ``_20``), and 8 to
  the capture register.

The 82 ps by which the capture precedes the launch in runs/36 is the late
launch against the early capture, and most of it is the 5% derate on the two
unshared branches. The same two pins were 68.6 ps apart in the base. Midway
between early and late, as the slack check's clock table gives them, they
are 461.4 and 460.5 ps in the base and 475.4 and 461.3 ps in the record.
With the credit taken, the clock costs the path 38.0 ps in the base and
56.7 ps in the record.

Cell positions, in um::

                                         1.2 base          record
   u_reset_fifo_core.stage2              (312.8, 123.4)    (238.2, 123.4)
   carrier 7 u_input_buffer.sample[14]   (393.7,  94.5)    (395.7,  88.6)

The synchronizer has its final place from the placement stage on in both
builds. The eight input buffers lie at about the same x as in the base, from
13 to 396 um.

.. list-table:: Reset fan-out by carrier, SS, in ps
   :header-rows: 1

   * - Carrier
     - x of ``sample[14]``, record (um)
     - Worst slack, base
     - Worst slack, record
     - Median data path, base
     - Median data path, record
   * - 0
     - 15
     - +103.9
     - +72.2
     - 644.4
     - 645.9
   * - 1
     - 86
     - +110.6
     - +62.8
     - 636.3
     - 686.0
   * - 2
     - 164
     - +128.8
     - +98.4
     - 622.0
     - 635.9
   * - 3
     - 244
     - +134.6
     - +104.5
     - 608.4
     - 636.0
   * - 4
     - 242
     - +140.8
     - +187.4
     - 583.9
     - 561.9
   * - 5
     - 319
     - +166.1
     - +55.1
     - 566.2
     - 706.1
   * - 6
     - 390
     - +112.9
     - +76.5
     - 547.0
     - 645.8
   * - 7
     - 396
     - +149.9
     - +29.6
     - 624.0
     - 668.4

Every endpoint is launched 14.2 ps later. Carriers 0 to 5 are also captured
16 to 20 ps later than in the base, carrier 6 about 6 ps later and carrier 7
not at all, and carriers 0 to 5 keep 43 to 62 ps of credit against 25 ps for
carriers 6 and 7, which hang on the other half of the tree.

Cause
-----

The top's worst slack fell because a different path became the worst: the
reset fan-out from ``u_reset_fifo_core.stage2``, which crosses the die with
up to 0.71 ns of data in the base and 0.77 ns in the record. The 40.8 ps are
therefore not the loss of one path. The former worst path gained 98.4 ps,
and the reset path to carrier 7's ``sample[14]`` lost 156.7 ps, of which
137.8 ps are data and 18.7 ps clock.

* Placement put the synchronizer 74.6 um further west. Carrier 7's input
  buffer stayed at the east end, 157.5 um away in x against 80.9 um, and
  the buffered wire to its reset gates grew from 97.6 to 185.6 ps. By
  median, carriers 5 and 6 lost the most data (+139.9 and +98.8 ps). The
  fan-out's buffering and hold buffers differ at every carrier, so the move
  is not the only change: carriers 0 and 1 lost 31.7 and 47.8 ps of worst
  slack although the synchronizer came nearer to them. The RTL of the
  synchronizer and of the input buffer is the same in both commits. The
  top's netlist around them changed with the register and memory gates of
  release 1.2 (commits 2050182, de50826, 55138bb and 01ac474), and the
  placement with it.
* The cells at carrier 7 account for the other 49.8 ps of data. Bit 14's
  load logic came out one gate deeper (+57.1 ps), with a second hold buffer
  (+24.6 ps) and slower fan-out buffers (+15.1 ps), against a shorter OR
  chain (-41.1 ps) and a faster launch register and inverters (-5.9 ps).
* The launch register's clock is 14.2 ps later. Below the root, the
  register tree is 38.3 ps deeper at this register, while the root is
  24.1 ps earlier. Over all clk_core registers of the top the mean arrival
  rose 12.2 ps, from 457.5 to 469.7 ps midway (the slack check's figures).
  The register tree now carries the 20 clk_core register gates of release
  1.2 (history stage and write data, configuration, request, host data and
  response, 893 registers behind them), and the tree stage built 184
  buffers for it against 127 in the base.
* The credit fell 5.5 ps because the root is one delay cell (24.1 ps)
  earlier. The macro clock stage sets the delay ahead of the register tree so
  that the memory pins arrive 80 ps ahead of the registers they exchange data
  with::

     base:   macro clock: 3 delay cells (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L), pins at 434.4 ps, offset to partners -80.4 ps, plan -80.0 ps
     record: macro clock: 2 delay cells (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L), pins at 457.3 ps, offset to partners -72.8 ps, plan -80.0 ps

  In the stage's estimate the memory pins, behind their own gates since commit
  d03370a, came out 22.9 ps later than in the base, which alone would have
  asked for more delay ahead of the registers. Their partners came out
  15.3 ps later even with one delay cell less, some 38 ps later before the
  delay cells, and the same log puts the top's clk_core registers at 533.7 ps
  against 511.1 ps. No third cell of any size came nearer the aim of
  -80 ps, so the stage stopped at -72.8 ps with two. The earlier root
  follows from the later registers, not from the memories' gates, and every
  path that splits at the root loses the same 5.5 ps.
* The MACRO_EARLY plan of -70 ps (commit 1cd05bb) changed the clock check's
  plan and a comment only. The tree stage still aims at -80 ps, and the
  final DEFs of 1cd05bb and cfb718f are the same (runs/36), so the plan did
  not move this path.

Other paths
-----------

The paths behind the reset fan-out fell as well, so the top would stand at
about +43 ps without it, not at +70 ps. ``u_path_engine.rec_valid`` to
``u_lane_7/rec_valid`` went from +128.0 to +43.4 ps: the library setup of the
lane's view at the pin rose from 182.4 to 232.4 ps, the launch came 16.9 ps
later and the data 11.2 ps longer. ``u_path_engine.advance_low[30]`` went from
+100.7 to +45.2 ps, its worst data path 52.4 ps longer.

Not run or not checked
----------------------

* No layout was built again, and the sign-off command was not run, so
  ``runs/signoff.csv`` gains no row. Both builds were read as they stood.
* Only mode func at SS was compared. Hold, the FF and TT corners and mode
  shift were not.
* Why the placer put the synchronizer at x = 238 um rather than 313 um was
  not found. Its loads span every input buffer, so no trial placement was
  made to test what moves it.
* Why bit 14's load logic of carrier 7 differs and why it carries two hold
  buffers was not traced, nor why the debt counter's adder changed.
* The share of the 20 register gates in the deeper register tree was not
  separated, since the top was not built without them.
* The lane view's larger setup at ``rec_valid`` and the longer data into
  ``advance_low`` were not traced.
