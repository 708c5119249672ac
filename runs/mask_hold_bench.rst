Mask-hold bench
===============

The bench of the mask-hold ECO is release 1.0's bench with
``eco/mask_hold/bench.patch`` applied, which ``make mask-hold-sources``
does after the RTL patch. It keeps the twelve runs. The reference model
(``tse_ref_pkg.sv``) now mirrors MASK_HOLD: a mask word written while it is
set is not a value that may be in force, the CONTROL write that clears it
makes all four masks possible at once, ``presetn`` clears it, and an
``rst_n`` release with it set leaves only all-ones masks. A new check judges
every domain entry at completion against whole mask values. The four
clusters' slices of the entry must together equal one value of its domain
mask that was in force between the batch's close and its last sync. The
older check judges each cluster's slice alone, so it passes an entry sent to
{old HI, new LO} once both values are possible.

New checks and where they run
-----------------------------

==============  ========================================================  ================================
Run             What it adds                                              Spoiled RTL that fails it
==============  ========================================================  ================================
``config``      CONTROL reads 0x0001_0030 after a write of 0xFFFF_0030    ``high_bits_read``,
                and 0x0000_0030 after 0xFFFE_0030                         ``no_readback``, ``never_clears``
``config``      E1: all 24 tags busy, batch B of core 3 opened before     ``load_ignores_hold``
                MASK_HOLD is set and closed under it, so it waits in
                the hub. Both halves of domains 0 and 1 rewritten, a
                tag freed between the low and high half-updates.
                Domain 0 moves from low-half to high-half cores. B must
                reach the old masks
``config``      E1 guards: B closes under MASK_HOLD                       ``ingress_held``
``config``      E1 guards: B is not multicast while every tag is busy,    ``start_without_tag``
                nor before the low halves land
``config``      E1 guard: B is multicast within 500 cycles of the freed   ``one_tag_at_a_time``
                tag
``config``      batches after the clearing update use the new masks       ``never_clears``
``config``      a batch of 16 entries in flight at the switch, held by    ``load_ignores_hold`` (whole-mask
                the egress credits, three entries let out between the     check), ``never_clears``
                half-updates. Every entry whole, and the batch must be
                sent under two values
``random``      eight rewrites of random domains under MASK_HOLD while    ``load_ignores_hold``,
                batches of 12 to 20 domain entries are fed in, halves     ``never_clears``,
                in random order with up to 150 cycles between writes,     ``load_only_under_hold``,
                no polling. At least one batch must go out under both     ``one_tag_at_a_time`` (all four
                values of a rewritten mask                                by the at-least-one check too)
``reset_clk``   ``rst_n`` with MASK_HOLD set, and with MASK_HOLD and      ``load_ignores_hold``,
                masks written during ``rst_n``: all ones until            ``shadow_no_reset``,
                cleared, then the written masks. MASK_HOLD cleared        ``never_clears``,
                during ``rst_n``: the full update loads the masks.        ``no_readback``, ``ingress_held``
                CONTROL still reads MASK_HOLD after ``rst_n``
``reset_apb``   ``presetn`` with MASK_HOLD set: CONTROL reads 0x200,      ``no_reset``
                the masks are all ones after the full update, and a
                mask word written next lands with no CONTROL write
``reset_both``  both resets with MASK_HOLD set behave as ``presetn``:     ``no_reset`` (CONTROL, next
                CONTROL reads 0x200, the masks are all ones, and the      write), ``words_no_reset``
                next mask write lands                                     (all-ones probe)
==============  ========================================================  ================================

Batch B used to close before MASK_HOLD was set. It now closes under it, so
that the case also covers the last part of finding E1 (Duiker-TSE design
review, Mask-hold ECO), that an open batch never drained under the first
plan's ingress hold.

``probe_domains`` prints the number of checks that failed during each probe,
so that a failure can be placed on the probe that saw it.

Before this change the random run rewrote its masks while the first traffic
was draining, and no batch was in flight at any of the four switches. It now
waits for the rewrites without MASK_HOLD to drain, then feeds batches of 12
to 20 entries with a random domain scope each (``ANY_DOMAIN`` in
``queue_batch``) through eight rewrites, so that the hub is busy at every
switch. The feed is stopped once the last update has landed.

Spoiled copies
--------------

The spoiled RTL edits are ``tests/cases/mask_hold-*.sed``, each applied to
a copy of the patched RTL by ``make check-mask-hold-bad`` (reports in
``build/mask_hold/bad/NAME``). Four are new:

=========================  ==============================================================
Edit                       Fault
=========================  ==============================================================
``ingress_held``           posts are held while MASK_HOLD is set, as in the first plan
``start_without_tag``      the free-tag test reduces over all 32 tag numbers, so the hub
                           starts a batch on a busy tag when all 24 are in flight
``one_tag_at_a_time``      the hub starts a batch only when no tag is in flight
``words_no_reset``         ``presetn`` clears MASK_HOLD but leaves the mask words
=========================  ==============================================================

Where an edit would first trip an RTL assertion on the logic it changes,
the assertion is dropped too, as the mutation runs do, so that the bench's
own checks are what fail. The two that change ``mask_load`` drop
``masks_kept_under_hold``, ``ingress_held`` drops ``quiet_until_enabled``
and ``enable_on_landing`` (the first fires as in finding E2), and
``start_without_tag`` drops ``alloc_free_tag`` and ``alloc_row_clear``.
``sync_tag_live`` is kept and stops four runs of ``start_without_tag``.
The bench failed every copy. First failures:

========================  ========  ==========================================================
Edit                      Bench     First failures
========================  ========  ==========================================================
``high_bits_read``        14 of 16  ``config`` and ``reset_clk``: CONTROL reads ffff0030
``ingress_held``          14 of 16  ``config``: batch B of core 3 did not close under
                                    MASK_HOLD. ``reset_clk``: the probe under MASK_HOLD
                                    after ``rst_n`` not idle after 4000 cycles (12 posts)
``load_ignores_hold``     13 of 16  ``config``: cluster 1 tag 8, batch B of core 3, expected
                                    entry ...0000 (upload 0), saw ...0001 mask ffff. Also
                                    ``random`` (from cycle 3276) and ``reset_clk``
``load_only_under_hold``  8 of 16   every run that posts domain entries, from the first batch
``never_clears``          13 of 16  ``config``: CONTROL with MASK_HOLD cleared reads
                                    00010030. ``random``: batches after the clearing write
                                    still use the old masks, then no batch in flight at a
                                    switch. ``reset_clk`` likewise
``no_readback``           14 of 16  ``config`` and ``reset_clk``: CONTROL reads 00000030 with
                                    MASK_HOLD set
``no_reset``              14 of 16  ``reset_apb`` and ``reset_both``: CONTROL after the reset
                                    with MASK_HOLD set reads 00010200, expected 00000200
``one_tag_at_a_time``     9 of 16   ``config``: batch B was not multicast once a tag was
                                    freed. ``random``: no batch in flight at a switch.
                                    ``workload`` and ``single_cluster``: 30 cycles a batch
``shadow_no_reset``       15 of 16  ``reset_clk``: a batch of core 0 saw mask 0001 where all
                                    ones were due after ``rst_n`` under MASK_HOLD
``start_without_tag``     10 of 16  ``config``: batch B was multicast although every tag was
                                    busy, then multicast before a tag was freed. Four runs
                                    stop on ``sync_tag_live``
``words_no_reset``        0 of 12   every run: DOMAIN0_MASK_LO after reset reads 00000000.
                                    ``reset_both``: the all-ones probe after both resets
                                    failed 14 checks, with domain 0 entries at mask 00f0 and
                                    0f00 and domain 3 entries at ff0f and f0ff, the words
                                    written under MASK_HOLD
========================  ========  ==========================================================

Results
-------

On the unspoiled patched RTL the bench passed (``signoff run
signoff/tse_top_mask_hold.toml --only bench -j 4 --out build/mh-bench/run``)
with 16 of 16 items, ``bench_batch_cycles`` 17 and
``bench_ack_to_completion_cycles`` 9 as in release 1.0. In ``config`` batch
B was multicast 19 cycles after the tag was freed. The same command on the
bench before this change is ``build/mh-bench/run-base``:

=============================================  ==========  ==========
``random``, seed 1                             Before      After
=============================================  ==========  ==========
Rewrites under MASK_HOLD                       4           8
Domain entries judged whole                    430         4268
Batches in flight at a switch under MASK_HOLD  0           2
Simulated time                                 7 us        11 us
=============================================  ==========  ==========

To check the 1.0 GHz grade's period, all twelve runs were also built
straight from the patched sources and run with ``+period_ns=1.0``
(``build/mh-bench/work``). All passed, and ``random`` had 6 batches in
flight at a switch under MASK_HOLD. There, the new E1 guards failed on
their spoiled copies, ``random``'s at-least-one check failed on
``never_clears``, and the all-ones probe of ``reset_both`` failed on
``words_no_reset``, as at 1.176 ns. ``random`` passed on
``one_tag_at_a_time`` at 1.0 ns, because one batch went out under both
values there. ``config`` failed that copy at 1.0 ns, and the other runs
were not tried on it at that period.

``make check-mask-hold-bad`` ended with "the bench failed every spoiled
copy". The ECO's sign-off groups, after ``make mask-hold-sources`` had
applied both patches cleanly (``signoff run
signoff/tse_top_mask_hold.toml --only lock,design,bench,mutants -j 4 --out
build/mh-bench/check``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 499 s
    SIGNOFF PARTIAL tse_top_mask_hold (not signed off): 4 passed

The mutation draw is the one of the earlier bench: 28 of 30 caught in the
whole draw and 19 of 20 in the control draw. Control mutant 109, "the value
after 'if (!presetn) begin' stuck at 0, in the logic of u_apb.mask_hold_q",
is still the only one in the mask-hold logic and ``config`` still catches
it. Survivors 13, 28 and 95 are release 1.0's, with the reasons given in the
record Mutant survivors.

Coverage was not run again with this bench. The earlier bench had 100% of
936 lines and 311 branches on the ECO's top (``build/signoff-mh-check``).

Not covered
-----------

* The E1 guard that B is not multicast before the low halves land fails
  only on ``start_without_tag``, together with the guard before it. While
  the low halves are written under MASK_HOLD nothing the hub sees changes,
  so only a fault that frees a tag or starts a batch without one can let B
  out, and such a fault acts from B's close on.
* The all-ones probe of ``reset_both`` fails only on ``words_no_reset``, a
  fault in the ``presetn`` reset of the mask words that the reads at boot
  catch first in every run. No fault of the mask-hold logic alone can reach
  it: ``rst_n`` sets the shadow to all ones, and ``presetn`` clears
  MASK_HOLD and sets the words to all ones, which the full update loads.
  Both must fail at once.
* How many batches ``random`` catches at a switch depends on the seed and
  the period. Seed 1 gives 2 at 1.176 ns and 6 at 1.0 ns, and the run fails
  if there are none. Scratch runs of the same feed with seeds 1 to 16 at
  both periods all had at least one (``build/mh-bench/work/explogs/12-8-*``).
* "From then on" is checked from the batch's close, not from its
  multicast. A batch closed before STATUS.UPDATE_BUSY reads 0 may still use
  the old masks in the model.
* The bench sees only the top's ports, so the masks are judged through the
  egress flits, never at ``config_domain_mask``.
