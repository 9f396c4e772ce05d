Power breakdown
===============

Release 1.0 signed off 212.99 mW for the top with its eight lanes: the
workload run of the testbench, functional mode, typical corner, as sign-off
measures it. Its power had never been broken down. ``make power-breakdown``
now runs sign-off's power check at each level, finds each instance's clock
domain on the routed layout and tabulates sign-off's own per-instance figures
by group, domain, master and, for hold buffers, location; the sums must equal
sign-off's totals within 0.1%. This record gives the breakdown of release 1.0,
what sets its largest groups, and what the layout gave back.

Release 1.0
-----------

From ``make power-breakdown`` on the layout of release 1.0 (the build of
``852a490``, byte-identical to the release's), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - clock network
     - 3,718
     - 10.252
     - 16.190
     - 0.063
     - 26.505
     - 12.4%
   * - registers
     - 48,554
     - 71.170
     - 12.253
     - 0.020
     - 83.443
     - 39.2%
   * - hold buffers
     - 8,142
     - 0.247
     - 0.194
     - 0.000
     - 0.441
     - 0.2%
   * - other logic
     - 216,482
     - 22.750
     - 30.562
     - 0.165
     - 53.477
     - 25.1%
   * - SRAMs, Liberty
     - 10
     - 25.682
     - 0.151
     - 1.289
     - 27.122
     - 12.7%
   * - SRAMs, added figure
     - 10
     -
     -
     -
     - 22.000
     - 10.3%
   * - total
     -
     - 130.101
     - 59.351
     - 1.537
     - 212.989
     - 100%

By clock domain: the lanes' ``clk_dac`` 146.6 mW (68.8%, 40,064 flops),
``clk_half`` 60.0 mW (28.2%, of which the SRAMs 49.1), ``clk_thru`` 4.2,
``clk_obs`` 1.3, ``hclk`` 0.7, ``clk_qtr`` 0.2. One lane takes 18.43 mW:
registers 9.75, other logic 5.80, clock network 2.85, hold buffers 0.02,
leakage 0.02. The top alone takes 65.53 mW, 49.12 of it in the SRAMs.

What sets the largest groups:

* Registers: 40,064 scan flops in the lanes at 1.0625 GHz, about 1.9 uW
  each, nearly all the energy of their clock pins, which the Liberty tables
  give as flat over clock slews from 5 to 80 ps. Every functional flop is a
  scan flop, and the lanes' datapath registers change with the data on every
  cycle.
* SRAMs: the abstract models' Liberty power and, on top of it, the fixed
  figure of the configuration (2 mW a register file, 3 mW a window SRAM),
  both estimates that no layout changes.
* Other logic: the lanes' adders (full-adder cells 12.8 mW over the eight
  lanes), about 3 mW of repeaters on the pass-through and 3.5 mW on the top's
  ``clk_half`` nets.
* Clock network: the lanes' 341 leaf buffers a lane (``BUFx4``, 7.1 uW each);
  of the network's 26.5 mW, 16.2 mW is switching, mostly of the flops' clock
  pins, and 10.3 mW the buffers' own internal power.
* Hold buffers: 0.44 mW in all. Cutting them saves area, not power.

Release 1.1
-----------

From ``make power-breakdown`` on the layout of release 1.1, with sign-off's
power runs of that release's ``make signoff`` (the build of ``13ef397``), in
mW, for the top with its eight lanes:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - clock network
     - 3,284
     - 9.481
     - 15.885
     - 0.060
     - 25.427
     - 12.0%
   * - registers
     - 48,554
     - 70.998
     - 11.947
     - 0.017
     - 82.961
     - 39.0%
   * - hold buffers
     - 3,486
     - 0.138
     - 0.112
     - 0.000
     - 0.250
     - 0.1%
   * - other logic
     - 218,382
     - 23.156
     - 31.438
     - 0.153
     - 54.747
     - 25.8%
   * - SRAMs, Liberty
     - 10
     - 25.682
     - 0.166
     - 1.289
     - 27.137
     - 12.8%
   * - SRAMs, added figure
     - 10
     -
     -
     -
     - 22.000
     - 10.4%
   * - total
     -
     - 129.454
     - 59.548
     - 1.519
     - 212.522
     - 100%

The table counts as hold buffers every cell of the hold buffers' masters (246
a lane), where the hold-buffer table of ``make hold-buffers`` counts 203 a
lane and 1,779 at the top on hold paths. By clock domain: the lanes'
``clk_dac`` 145.7 mW (68.6%), ``clk_half`` 60.0 mW (28.2%, of which the SRAMs
49.1), ``clk_thru`` 4.6, ``clk_obs`` 1.2, ``hclk`` 0.7, ``clk_qtr`` 0.2. One
lane takes 18.34 mW (registers 9.67, other logic 5.93, clock network 2.73,
hold buffers 0.01, leakage 0.02), the top alone 65.82 mW. Against release
1.0 the clock network gave back 1.08 mW, the registers 0.48 mW and the hold
buffers 0.19 mW, while other logic took 1.27 mW more, 1.0 mW of it in the
lanes (5.93 against 5.80 mW a lane): in all 0.47 mW less.

Attempts
--------

The specification derives the target from this, 202.3 mW, 5% under release
1.0. Each attempt was a full build from synthesis in a scratch copy of the
tree, measured with sign-off's power check at the level it changed; where
the top was not measured again, its figure from attempt 1 counts with eight
times the lane's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Lane
     - Top alone
     - Top with lanes
   * - release 1.0
     - 18.432
     - 65.530
     - 212.99
   * - 1: hold buffers cut, no buffering against coupling at the top
       (trial 5 of "Hold buffers at their causes")
     - 18.396
     - 65.408
     - 212.58
   * - 2: as 1, lane clusters of 32 and the lane's setup slack beyond
       20 ps handed back for power (trial 6)
     - 18.298
     - (as 1)
     - 211.79
   * - 3: as 2, lane clock buffers of low threshold (trial 7)
     - 18.222
     - (as 1)
     - 211.18
   * - as 2, lane clusters of 48 (and 48 at the top)
     - 18.208
     - (as 1)
     - 211.07
   * - as 2, lane clusters of 64
     - 18.128
     - (as 1)
     - 210.43

The third attempt and the larger clusters cut the lane's clock power further
(2.59 and 2.50 mW against 2.70), but raised the lane's hold buffers to 238,
257 and 205, over the 178 that the recovery aims at, so they were not kept.
Low-threshold clock buffers are slower and their trees spread more; the
larger clusters left more skew at the gearbox's crossing.

Outcome
-------

The target is missed. Release 1.1 takes 212.52 mW against the 202.3 mW aimed
at. The layout gave back 1.2 mW at best with the hold target kept, and 2.6 mW
without it. What remains lies in the registers' clock
pins (39%) and the SRAMs' estimated figures (23%), beyond the layout's reach.
One RTL change would reach a part: the lanes' registers that carry the delay
word, the offset and the coefficient down the pipeline (316 flops a lane,
about 4 mW in all) hold their values between updates but take every clock
edge. Gating them needs enables of their own in the RTL and tests for them,
which this job's locked testbench does not allow, and would still leave the
target 3% away. It was not made.
