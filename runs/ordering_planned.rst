Ordering on the planned traffic at a memory of 128 cycles
=========================================================

The ordering target (at least 990 ordered requests per 1,000 cycles) had been measured on the workload's planned traffic only in sign-off's bench run, with the memory answering 54 cycles after a read snoop reaches it, over 2,000 cycles after 400 of warm-up. The design plan's estimate for a memory at the longest response the system allows, 128 cycles, rested on entry lives that no run had measured (*Porlock-HA design plan*, section Entry count). This record gives the runs that measure it, on release 1.3's RTL with the bench of ``ce56288``.

What runs
---------

``make ordering-planned`` runs ``+test=workload`` with ``+warmup=1000 +window=3000`` for seeds 1 to 8 at memory latencies of 54 and 128 cycles, once with the requests sent to the banks in turn, as sign-off's run sends them, and once with ``+random_banks``, which sends each request to a bank drawn at random. Lanes, kinds, arrival and lines are the same in both (*Porlock-HA integration notes*, section Building; README, the paragraph under the targets). Each run prints a ``planned:`` line with the window's planned slots, offered and ordered requests, candidates refused with their bank full or a snoop queue nearly full, planned slots for which the bench found no line, and the ordered requests by kind. ``scripts/ordering_table.py`` holds every run to 990 and fails a run whose window found no line for a planned slot or whose kinds leave 25% reads, 50% upgrades and 25% write-backs by more than 3 points, since such a run measured other traffic. With no plusargs the workload run is unchanged: seed 1 prints the same figures as before, 995 ordered per 1,000 cycles among them.

The first long-window runs of the bench, before its line pools were sized to the run, ordered 871 to 888 per 1,000 cycles at both latencies. They did not measure the planned traffic: the pool of upgradable lines of the lane that carries no reads gets no line back and ran dry about 2,400 cycles into the run, after which planned slots found no line and the mix drifted to fewer upgrades. The pools now hold ⌈240 × (warm-up + window) / 2,400⌉ lines, at least 240, which is 400 for these runs, and every window run found a line for every planned slot.

Results
-------

Excerpt of ``make ordering-planned`` (``ARRIVAL_THREADS=8``), per 1,000 cycles of the window; the kinds were 24.8% to 25.2% reads, 49.7% to 50.2% upgrades and 24.9% to 25.2% write-backs in every run::

  banks in turn           memory 54               memory 128
  ordered                 994 to 1,000            992 to 1,000
  bank full, queue full   0 to 10, 0 to 2         0 to 12, 0 to 1
  banks at random
  ordered                 984 to 998 (seed 4 984) 953 to 963
  bank full, queue full   3 to 25, 0 to 1         48 to 73, 0

With the banks at random every run at 128 cycles and seed 4 at 54 cycles miss the target, so ``make ordering-planned`` fails, and the miss is listed in ``signoff/pending``. With the banks in turn every run passes.

Where the time goes. The runs' timing notes give, at 128 cycles with the banks at random, a mean from a request's order to its entry's earliest retire of 197 cycles for a read, 71 for an upgrade and 81 for a write-back, over the eight seeds (201, 73 and 84 with the banks in turn). A read's last input, memory's second beat, reaches the home about 151 cycles after the order, and a reply's first beat, or an upgrade's COMPLETE, leaves about 17 cycles after the entry's last input (least 10). The plan's estimate of 179 and 55 cycles counted no such wait. The mix then lives 0.25 × 197 + 0.5 × 71 + 0.25 × 81 ≈ 105 cycles, and about 26 entries of a bank are live on average. Sent in turn, each bank receives every fourth request of a lane, and 32 entries are enough: at most 25 candidates of a window bounced. Sent at random, a bank receives requests in bunches, 111 to 141 candidates of a window bounced, and a bounced candidate keeps its slot, which then carries no planned request (2,858 to 2,895 of 3,000 planned requests were offered). The plan's loss model with 26.25 erlangs and 32 entries gives 4.4% of requests bounced, and the runs ordered 3.7% to 4.7% fewer than one request a cycle.

Checks of the check
-------------------

``make ordering-planned-bad`` edits the in-turn runs' logs: with every figure set to the limit the table passes, and with one run's figure at 989, its ``planned:`` line deleted or garbled, a window with 5 planned slots without a line, or a log of the other bank order, it fails on that run alone. ``make ordering-arrival-bad`` runs the same cases on the random-arrival runs, where the table is the same script.

What was not done
-----------------

No RTL was changed, so no layout was built. The runs measure the bench's planned traffic only: its reads come from the ccw requesters alone, half of them RD_OWN and some to lines that another stop owns, and its upgrades and write-backs are split between the lanes as the README gives. Traffic that spreads the reads over both lanes was not run; by the arithmetic of the mix, the output lane that carries the memory writes would then have about one data slot to fill in every cycle. With ``+random_banks``, four of the 16 runs found no line for a planned slot in the 160 cycles after the window, so a longer window with the banks at random may leave the planned traffic, which the table would report.
