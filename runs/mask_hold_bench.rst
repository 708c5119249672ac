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
``config``      E1: all 24 tags busy, batch B of core 3 waits in the      ``load_ignores_hold``
                hub, both halves of domains 0 and 1 rewritten under
                MASK_HOLD, a tag freed between the low and high
                half-updates. Domain 0 moves from low-half to high-half
                cores. B must reach the old masks.
``config``      batches after the clearing update use the new masks       ``never_clears``
``config``      a batch of 16 entries in flight at the switch, held by    ``load_ignores_hold`` (whole-mask
                the egress credits, three entries let out between the     check), ``never_clears``
                half-updates. Every entry whole, and the batch must be
                sent under two values
``random``      four rewrites of random domains under MASK_HOLD in        ``load_ignores_hold``
                traffic, halves in random order with up to 150 cycles
                between writes, no polling
``reset_clk``   ``rst_n`` with MASK_HOLD set, and with MASK_HOLD and      ``load_ignores_hold``,
                masks written during ``rst_n``: all ones until            ``shadow_no_reset``,
                cleared, then the written masks. MASK_HOLD cleared        ``never_clears``,
                during ``rst_n``: the full update loads the masks.        ``no_readback``
                CONTROL still reads MASK_HOLD after ``rst_n``
``reset_apb``   ``presetn`` with MASK_HOLD set: CONTROL reads 0x200,      ``no_reset``
                the masks are all ones after the full update, and a
                mask word written next lands with no CONTROL write
``reset_both``  both resets with MASK_HOLD set behave as ``presetn``      ``no_reset``
==============  ========================================================  ================================

The spoiled RTL edits are ``tests/cases/mask_hold-*.sed``, each applied to
a copy of the patched RTL. The two that change ``mask_load`` also drop the
RTL assertion ``masks_kept_under_hold``, as the mutation runs do, so that
the bench's own checks are what fail. Each copy ran ``signoff run ...
--only bench -j 4`` with a scratch design description (reports in
``build/mh-bench/bad-runs/NAME``). The first failures of each:

========================  ========  ==========================================================
Edit                      Bench     First failures
========================  ========  ==========================================================
``load_ignores_hold``     13 of 16  ``config``: cluster 1 tag 8, batch B of core 3, expected
                                    entry ...0000 (upload 0), saw ...0001 mask ffff. Then
                                    entry ...000b (upload 11) reached cores
                                    0000000f000000f0, no whole DOMAIN0 mask in force. Also
                                    ``random`` and ``reset_clk``
``load_only_under_hold``  8 of 16   every run that posts domain entries, from the first batch
``shadow_no_reset``       15 of 16  ``reset_clk``: a batch of core 0 saw mask 0001 where all
                                    ones were due after ``rst_n`` under MASK_HOLD
``no_reset``              14 of 16  ``reset_apb``: CONTROL after ``presetn`` with MASK_HOLD
                                    set reads 00010200, expected 00000200. ``reset_both``
                                    likewise, then the mask written next did not land
``never_clears``          14 of 16  ``config``: CONTROL with MASK_HOLD cleared reads
                                    00010030, then batches still use the old masks.
                                    ``reset_clk`` likewise
``no_readback``           14 of 16  ``config`` and ``reset_clk``: CONTROL reads 00000030 with
                                    MASK_HOLD set
``high_bits_read``        14 of 16  ``config`` and ``reset_clk``: CONTROL reads ffff0030
========================  ========  ==========================================================

Results
-------

On the unspoiled patched RTL the bench passed in the scratch copy
(``build/mh-bench/signoff-bench``, ``--only lock,design,bench``) with
16 of 16 items, ``bench_batch_cycles`` 17 and
``bench_ack_to_completion_cycles`` 9 as in release 1.0. The RTL
simulation of all runs grew from 3.1 s to 3.7 s against release 1.0's
bench on the same RTL (``build/mh-bench/signoff-base``). In ``config`` batch B
was multicast 19 cycles after the tag was freed, and the whole-mask check
judged 112 domain entries there and 430 in ``random``. Only the directed
batch of ``config`` went out under two values of a mask. No batch of
``random`` did, so the random rewrites check the hold but not the switch.

The official configuration, after ``make mask-hold-sources`` had applied
both patches cleanly, passed every group it was given (``signoff run
signoff/tse_top_mask_hold.toml --only lock,design,bench,coverage,mutants
-j 4``, run ``build/signoff-mh-check``). Release 1.0's bench on the
released RTL passed unchanged (``signoff run signoff/tse_top.toml --only
bench -j 4``, run ``build/mh-bench/signoff-r10-bench``)::

    PASS  bench        16 of 16 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 668 s
    SIGNOFF PARTIAL tse_top_mask_hold (not signed off): 5 passed

=================================  ======================  ======================
Figure                             Release 1.0 top         ECO's top, this bench
=================================  ======================  ======================
Lines, branches covered            100%, 100% (933, 311)   100%, 100% (936, 311)
Mutants caught, whole draw         28 of 30                28 of 30
Mutants caught, control draw       19 of 20                19 of 20
Survivors                          13, 28, 95              13, 28, 95
=================================  ======================  ======================

The release 1.0 column is from the record Mutant survivors and the record
Reset tests. The draw is the same apart from control mutant 109, "the
value after 'if (!presetn) begin' stuck at 0, in the logic of
u_apb.mask_hold_q", which ``config`` caught. It is the only mutant drawn in the mask-hold logic, so no
survivor lies there. Survivors 13, 28 and 95 are release 1.0's, with the
reasons given in the record Mutant survivors.

Not covered
-----------

* The guards of the E1 case (B closed, B not multicast while every tag is
  busy or before the low halves land) were not seen to fail on a spoiled
  input. The guard that B is multicast once a tag is freed failed during
  the writing of the case, when the tag takers' first posts were still
  replaced by flushes to every core and the tag never freed.
* The all-ones probe of ``reset_both`` failed on no spoiled edit of the
  mask-hold logic, because ``rst_n`` alone already sets the shadow to all
  ones. Its CONTROL read and the mask write after it did fail.
* "From then on" is checked from the batch's close, not from its
  multicast. A batch closed before STATUS.UPDATE_BUSY reads 0 may still use
  the old masks in the model.
* The bench sees only the top's ports, so the masks are judged through the
  egress flits, never at ``config_domain_mask``.
