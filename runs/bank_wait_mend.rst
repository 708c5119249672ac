Releases 1.1.2 and 1.5.2
========================

Every earlier release lets a cluster that waits for an upload bank wait
without bound while two other clusters keep posting. Releases 1.1.2 and
1.5.2 mend the hub's upload arbiter for the lines of releases 1.1.1 and
1.5.1, and lay each hub out once more.

Test first
----------

The test plays the case at the end of ``+test=single_cluster``: core 0 of
clusters 0 and 1 post batches one entry a cycle, cluster 1 half a period
after cluster 0, every sync is acked 3 cycles after it is taken, and after
40 periods core 0 of cluster 2 posts one 4-entry batch. Clusters 0 and 1
keep posting until that batch is multicast, or for 3,000 cycles. The run
records at the ports the cycle each cluster takes the last entry of a batch,
and counts the batches of clusters 0 and 1 that closed after cluster 2's and
were multicast before it. Clusters and stations are alike, so each of them
was granted while cluster 2 waited for a bank, and the count may not exceed
the specification's bound of 15. It plays 4-entry batches every 14 cycles,
then 1, 2 and 3 entries every 11, 12 and 13.

``make bank-wait-bad`` runs the patched bench on both copies with the RTL
patch taken back out. Both fail in all four plays, with the same counts::

    single_cluster: bank wait with 4-entry batches every 14 cycles, 509 posted, 428 batches of clusters 0 and 1 closed after cluster 2's and went ahead of it
    single_cluster: bank wait with 1-entry batches every 11 cycles, 626 posted, 545 batches of clusters 0 and 1 closed after cluster 2's and went ahead of it
    single_cluster: bank wait with 2-entry batches every 12 cycles, 580 posted, 499 batches of clusters 0 and 1 closed after cluster 2's and went ahead of it
    single_cluster: bank wait with 3-entry batches every 13 cycles, 542 posted, 461 batches of clusters 0 and 1 closed after cluster 2's and went ahead of it

and each play also fails on cluster 2's batch being multicast only after
clusters 0 and 1 stopped. With the patch, every run of both copies passes
(``make bank-wait-bench``, 12 and 12), and the plays count 0, 1, 1 and 1
batches ahead.

The mend
--------

The first mend kept an owner's count toward ``RUN_LIMIT`` when it is chosen
in the cycle its last stream ends, so that it keeps its bank within the same
run. The bench then passed, with the same counts as above. The formal check
below did not: with three other ports posting, a waiting port saw more than
24 grants to others (counterexample in frame 99, where the property-directed
search stopped). Grants to the owners during a hand-over moved the
round-robin pointer to the port after the owner, past the waiting port, so
when a bank opened, its former owner stood ahead of the waiting port again
and took the bank back with a new count. The second part of the mend leaves
the pointer where it is for a choice made during a hand-over. Outside
hand-overs nothing changes, and the bench's hand-over orders
(``bank_hand_over``) and rates come out as before.

``eco/bank_wait/rtl.patch`` holds both parts: ``grant_kept_q`` records
whether the chosen port owned its bank when chosen, the count starts again
at 1 only for a grant to a port that did not, and ``round_robin_q`` moves only
on a choice made outside a hand-over. The patch applies to both lines'
copies, whose arbiters are the same lines.

The bound
---------

``checks/upload_wait_bound.py`` checks the bound on a copy of the arbiter.
The module's concurrent assertions are taken out, because the formal front
end reads none; the request counts are cut to two bits, which is exact with
at most one request pending a port; and an environment looser than the
clusters and the multicast is added: a stream on any held grant, of any
length, a slot in use freed in any cycle, requests in any pattern. The
property is that no port that waits for a bank sees more grants to other
ports than the bound. For a proof the harness also asserts the count of the
grants still possible, one for a grant already chosen, four for each port
ahead in the round-robin and what each owner's run leaves of ``RUN_LIMIT``,
and the arbiter's own invariants that the count rests on. With those,
property-directed reachability proves the bound in about a minute; without
them it had not ended after 40 minutes. A counterexample is sought by a
bounded model check.

A first count in the specification gave 19, from one grant already chosen,
three ports ahead and two fresh runs. The check proved 19, then 18, 17, 16
and 15, and found a counterexample to 14 in cycle 41 of its search: a grant
already chosen (a take), two runs of three, two ports passing the waiting
one and two new runs of three. The specification now gives 15 with the
reason the first count was too high: the round-robin stands after the port
last granted outside a hand-over, so at most two ports are ahead, unless the
waiting port was itself that port, and then its former bank has no other
owner. ``make bank-wait-proof`` proves 15 on the mended arbiter and finds a
counterexample on the released one, after checking that both copies'
arbiters are the same lines::

    bank-wait-proof: both copies' arbiters are the same 208 lines
    wait bound: proof, no port that waits for a bank sees more than 15 grants to other ports
    wait bound: counterexample in frame 41, a port waited through more than 15 grants to other ports
    bank-wait-proof: PASS, a port waits for a bank through at most 15 grants to others, and the released arbiter exceeds it

The counterexample to 14 lies in the check's environment, which lets
streams and slot frees come at any time. That the die's clusters and
multicast can time them so was not shown, so 15 is the largest number for
the arbiter, and the die may stay below it.

Hubs laid out again
-------------------

Each hub was synthesized from its copy and laid out with the flit-mask
hubs' settings. Both hubs' LEFs are byte-identical to the released hubs',
which make checks before it streams the tops.

The 850 MHz hub's first sign-off run missed hold at one end::

    fail hold/func/FF: -0.000133 ns (at least 0), scan_in[1] to u_retire.older_q[1][17]$_DFF_P_/SI; 1 of 10365 endpoints miss, by 0.000133 ns in all

The router read every end at +6.4 ps or more. The hub's ECO stage now gives a
scan input fed from ``scan_in`` under a hold floor a delay cell at the pin,
the way it pads macro inputs. This hub sets the floor to 10 ps, which added
one HB1 cell, and sign-off then read +4.5 ps. No other configuration sets a
floor, and the row hub's ECO stage rebuilt byte for byte after the change.

==============================  ============  ============  ============  ============
Figure (sign-off)               1.1.1 hub     1.1.2 hub     1.5.1 hub     1.5.2 hub
==============================  ============  ============  ============  ============
Synthesized cells               18,772        18,807        18,798        18,922
Setup slack at SS               +52.2 ps      +120.2 ps     +63.0 ps      +79.2 ps
Hold slack at FF                +5.8 ps       +4.5 ps       +6.6 ps       +7.7 ps
Port register skew              45.6 ps       46.3 ps       38.3 ps       40.6 ps
Utilization (own check)         51.31%        51.03%        52.96%        52.80%
Hold cells, share of cell area  3.81%         3.35%         4.79%         4.36%
Power at the workload           22.3 mW       22.2 mW       18.35 mW      18.28 mW
Logic power                                                 4.619 mW      4.551 mW
==============================  ============  ============  ============  ============

The mend adds one flop (``grant_kept_q``) and a few gates to the arbiter.
The row hub's worst setup path is still the arbiter's, from
``u_upload.granted_q`` into ``u_upload.grant_bank_q``; the 850 MHz hub's now
runs from ``u_upload.queue_head_q`` into the multicast's
``issue_originator_q``, with the arbiter's paths above +120 ps. The 850 MHz hub's ECO stage read
setup +69.3 ps and hold +6.4 ps at its routed stage, and the row hub's
+68.5 and +7.9 ps; the row hub's ECO stage resized two cells for slew, as
its flit-mask hub's did.

Record runs
-----------

Each new configuration ran whole with ``--record``, one at a time, after the
hubs' last layout (the clusters' configurations are unchanged and kept their
records)::

    SIGNOFF PASS tse_hub_bank_wait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse_top_bank_wait: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tse_hub_row_bank_wait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse_top_row_bank_wait: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops read the same setup as over the flit-mask hubs (+60.4 and
+27.4 ps). Release 1.5.2's top reads hold +9.0 ps at FF over the new hub's
views (release 1.5.1 +2.4 ps, release 1.5 +9.0 ps), and release 1.1.2's
+8.0 ps as before. Mutant draws are in the mutant record (Releases 1.1.2
and 1.5.2).

Clean run
---------

Commit 4254a57 was signed off on a clean checkout, with ``build/`` empty and
the locked limits beside the checkout from the start, from 19:32 to 20:35
UTC. ``make bank-wait-layouts`` built both lines in 8 minutes. ``make
check-releases`` then ran beside the whole runs, which went one at a time at
``-j 10``, and the hand-off sets and the formal check followed::

    SIGNOFF PASS tse_cluster_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_row_bank_wait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_row_bank_wait: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-row-bank-wait: every level and every own check passed
    SIGNOFF PASS tse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_bank_wait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_bank_wait: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-bank-wait: every level and every own check passed
    handoff-1.5.2: release 1.5's top and cluster with the mended hub under build/handoff-1.5.2
    handoff-1.1.2: release 1.1's top and cluster with the mended hub under build/handoff-1.1.2
    bank-wait-proof: PASS, a port waits for a bank through at most 15 grants to others, and the released arbiter exceeds it
    check-releases: PASS, releases 1.0 to 1.4 rebuilt, every final GDS and DEF equal to runs/release_hashes.csv, runs/release_hashes_1.3.csv and runs/release_hashes_1.4.csv, every own check passed

Each whole run passed its lock, goals and record checks (``PASS record 17
of 17`` to ``19 of 19``). The row line took 27 minutes and the 850 MHz line
25. Every figure of the six whole runs equals the record runs', the final
DEF and GDS of both hubs and both tops are byte-identical to theirs, and the
hand-off manifests name 4254a57 with no source changed and every layout
current. Flat timing gave setup +61.0 ps at SS and hold +6.2 ps at FF on
the 850 MHz line, and +26.5 and +4.3 ps on the row line. The flat clock
check gave a skew of 75.4 and 73.7 ps at SS, taps within 6.7 and 15.8 ps,
insertion 381.5 and 415.9 ps, and clock slew 42.2 and 48.4 ps at TT.

An earlier clean run, of commit bc3afdf, passed in the same way, with the
bench holding the plays to the first count of 19. The check then showed
that 15 is the largest, the bench and the specification took 15, and the
release run was made again; the layouts of both runs are byte-identical.

CI (``.ci/run``) passed on a clean clone of 4254a57 in 19.7 minutes, at low
priority beside the release run.

Not run
-------

DRC beyond sign-off's sampled windows and the whole-die latch-up check were
not run on the new hubs or tops, whose wiring outside the hub is the
released tops'. The layouts of releases 1.1.1 and 1.5.1 are not held to
hashes, and ``make check-releases`` does not rebuild them.
