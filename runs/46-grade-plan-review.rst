Review of the 1.2 GHz grade's plan
==================================

The grade's plan (specification, section 'Speed grade of 1.2 GHz', and the
paragraph on cycles per sample in 'Timing of a period', commit 697ded5) was
reviewed from the requirements and the specification alone. Nothing was run
for the review. It reported ten findings with worked cases, G1 to G10, which
the document "Design review" keeps in its table 'Review of the 1.2 GHz
grade' with the fix asked and what will cover each. The plan's reserve
register across the byte products was worked through as if it were in.

What became of them:

* G1, G2 and G3 (the reserve register as first written would pair the
  filter output of path p - 1 with the coefficient of path p, leave the
  lane gate's drain without its edge of margin, and did not say which logic
  it cuts): 'Paths by class' now specifies the reserve in full. The byte
  multiply is split across the product register and one more of its width,
  retimed by synthesis; the new stage has its own gate on ``tag_q[10][2]``
  and ``tag_q`` one more reset stage; the coefficient path gets 36 more
  flip-flops; the path sum, rounding, flags and FIFO word move one cycle,
  ``DRAIN_CYCLES`` becomes 22, the sum latency assertion 18 cycles and the
  reset sweep edges 40 to 46. The area and power count about 455
  flip-flops, 132 to 166 um2 and 0.40 mW. 'Timing of a period' names the
  count's cycles 4 to 6 as in the RTL's stages (byte products, tap sums,
  combination and rounding). The reserve is not built, so none of its tests
  exists yet.
* G4 (the flat figure came from the other lane, and a 24 ps gap between
  the flat result and the two levels' own was not explained): the flat
  worst path lies inside a lane, at the +5.5 ps that the recovery left in
  the layout's own extraction; across the boundary the flat analysis keeps
  +26.0 ps against +29.5 ps in the top's analysis with the lanes' views.
  With the plan's lane the flat analysis keeps +6.2 ps at SS and +10.2 ps at
  FF, and +31.9 ps across the boundary (runs/45).
* G5 (the bar-lifted lane places 0.2 points above the floor of its band):
  the specification says that the 58% is the outline's sizing at RTL
  freeze and names the step below 56% (the bar back on the smallest sizes
  first). The grade's build places at 56.3% (runs/45).
* G6 (the evidence for the recovery's margins came from the other lane):
  the bar-lifted lane's SLVT share, hold buffers and the recovery's slack in
  its own extraction and at sign-off are now given, and the +9.3 ps of hold
  at FF against the stage's 10 ps is explained by the two extractions.
  The grade's build reads 6.4% SLVT, 2.03% hold buffers, +6.1 ps in the
  stage and +14.2 ps and +10.1 ps at sign-off (runs/45).
* G7 (the overrun window and the sample rule count cycles, so their time
  differs between the grades): the specification's 'Timing of a period' and
  the interface's 'Timebase strobe' give both times and the strobe that
  release 1.2 ignores and the grade accepts. No bench run at 14.5 ns has
  been written.
* G8 (figures for 888.9 ps only, and a register-to-macro sum from the old
  offset): the grade's values stand beside each, and the sum uses the planned
  offset at the high end of its tolerance (722 ps at 1.125 GHz, 666 ps at
  1.2 GHz).
* G9 (the top's own cells drew 0.65 mW less on the first layout): the record
  bus trees were not upsized there (93 BUFx6f and BUFx12f at RVT against
  1,043 in release 1.2's top), the repair that runs/42 traced. The top's own
  goal has to be met again by the layout that goes forward.
* G10 (area table without the taps and ties): the column is labelled, and
  the reserve row is recomputed for 455 flip-flops.
