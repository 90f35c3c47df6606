Trial routing of the p12c placement
===================================

Run ``p12f`` continued: global routing (``do-grt``) and the start of detailed
routing on the clock tree of the record "Clock tree with balanced gated
branches", with the flow of commit ``309e1a4``, 8 threads. The netlist is
that of commit ``4c3573d``, before the RTL changes for review findings R14
to R17, so the run was a trial of the later stages, and it was stopped in
detailed routing to give the memory and the cores to the run on the new
RTL.

Global routing
--------------

The router found no overflow on any layer, and the stock layer adjustment
of 0.25 left M2 at 40% and everything above M3 under 30%::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              824598        331560           40.21%             0 /  0 /  0
   M3             1107448        306794           27.70%             0 /  0 /  0
   M4              848329        140120           16.52%             0 /  0 /  0
   M5              888201         51158            5.76%             0 /  0 /  0
   M6              638792         46928            7.35%             0 /  0 /  0
   M7              646638         13391            2.07%             0 /  0 /  0
   Total          4954006        889951           17.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 676800 um

With global-routing parasitics the design read -86.8 ps at SS, with 814
failing endpoints, against +0.014 ps after the tree with placement
parasitics. The repair at this stage took 25 minutes and left two endpoints
in the filter's pair sum::

   [INFO RSZ-0094] Found 814 endpoints with setup violations.
       final |  7 | 685 | 290 | 6 | 163 | +0.1% | -11.162 | -37.3 | -13.2 | 2 | u_filter.pair_sum\[4\]\[24\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 701 hold buffers.

Detailed routing
----------------

Pin access took about 20 minutes. The router's first pass was stopped at
60%, after 22 minutes, with 10,862 violations open and 25.5 GB in use::

   Completing 60% with 10862 violations.
   elapsed time = 00:22:04, memory = 25492.64 (MB).

Two detailed routes of this size cannot run side by side in the machine's
48 GB, so the routing of the new RTL waits for none, and this trial gives no
final violation count, DRC or sign-off figures.

What the trial decided
----------------------

- Global routing needs no layer adjustment or blockages at 54% starting
  utilization: the run on the new RTL keeps the stock settings.
- Timing at global routing is about 85 ps worse than after the tree, and the
  repair there is worth its 25 minutes. Two endpoints stayed at -11.2 ps.
- Detailed routing needs about 25 GB, so only one runs at a time.
