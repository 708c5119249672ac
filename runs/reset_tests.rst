Reset tests
===========

Every reset test that the Duiker-TSE specification (section Resets) and the
interface specification (section Resets at the ports) call for is listed
below with the run that covers it. The testbench is the working tree on top
of commit ac0fc8d with the new reset cases added to ``+test=reset_clk``,
``+test=reset_apb`` and ``+test=reset_both``. No other run was changed, so
the workload and latency figures stay as they were (``batch_cycles`` 17,
``ack_to_completion_cycles`` 9).

The bench was run with ``signoff run signoff/tse_top.toml --only
bench,coverage -j 4``. It failed, on one new check only::

    FAIL  bench        15 of 16 items passed, 195 s
            fail run/test=reset_apb: BENCH FAIL, after: ERROR [cycle 7071]
            reset_apb: CONTROL read in the first pclk cycle after presetn gave 00000000
    ERROR coverage     1 of 2 items passed, 195 s

Coverage is not measured while a run fails. The failure was a fault of the
frozen RTL, described under Finding below, and the RTL was changed for it. The
partitions' configurations run the same bench and failed in the same way
(cluster 14 of 15, hub 14 of 15, ``reset_apb`` alone failing).

To measure coverage, the same command ran on a scratch copy of the
repository in which the two first-cycle read checks only print their value.
Bench and coverage then passed::

    PASS  bench        16 of 16 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 183 s

Lines and branches stayed at 100% (933 and 311). The reset runs grew from
8 to 29 us (``reset_clk``) and from 8 to 21 us (``reset_apb``), and the
RTL simulation of all runs from 2.2 to 2.9 s.

Tests and where they run
------------------------

The reference model checks every post, multicast, sync, ack and completion
in every run. The table names only the checks that each reset case adds.

=============================  ===========================  ==========================================  ======
Test                           Run and task                 What it checks                              Result
=============================  ===========================  ==========================================  ======
``rst_n`` alone, in traffic    ``reset_clk``,               Two resets with batches in flight and       PASS
                               ``run_reset_clk``            acks owed (80 ns, then 80 to 150 ns). No
                                                            completion for a dropped batch, stale acks
                                                            dropped, no multicast in the quiet time,
                                                            first posts flushed, counters, and every
                                                            queue takes 16 entries afterwards. Every
                                                            ``ingress_ready``, ``ack_ready`` and
                                                            ``egress_valid`` is 0 from the fifth clk
                                                            edge after the fall.
``presetn`` alone, in traffic  ``reset_apb``,               ``presetn`` at each of pclk cycles 0 to 11  PASS
                               ``run_reset_apb``            of an all-ones mask update, traffic
                                                            running. The mask reads all ones, and a
                                                            batch of that domain reaches every core.
Both, in traffic               ``reset_both``,              Together, overlapping with ``rst_n`` first  PASS
                               ``run_reset_both``           and with ``presetn`` first, then counters.
APB access in the first pclk   ``reset_apb``,               24 reads (CONTROL or a domain's             FAIL
cycle after ``presetn``        ``reset_in_update_apb``      MASK_LO) set up in the first pclk cycle
                                                            after the release. Each must end within 5
                                                            waits, without ``apb_pslverr``, and with
                                                            the reset value (FAIL before the RTL
                                                            change, PASS after it).
Same, a write                  ``reset_both``,              CONTROL written in the first pclk cycle     PASS
                               ``run_reset_both``           after both resets must read back 32.
APB access during ``presetn``  ``reset_apb``,               12 reads of STATUS set up before the        PASS
                               ``reset_in_update_apb``      release. ``apb_pready`` must be 0 from the
                                                            fourth pclk edge after the fall (in every
                                                            run), and each read ends within 5 waits.
Post in the first clk cycle    ``reset_clk``,               36 times, one post per cluster is           PASS
after ``rst_n``                ``reset_in_update_clk``      presented through the reset and from the
                                                            first clk cycle after it. ``ingress_ready``
                                                            must stay 0 for 40 ns after the release
                                                            (in every run). Each post must arrive as
                                                            ``FLUSH_ALL_ENTRY`` and complete, and that
                                                            core's next batch must use the new mask.
Minimum length, ``rst_n``      ``reset_clk``                The first reset and all 36 in               PASS
                                                            ``reset_in_update_clk`` last 80 ns.
Minimum length, ``presetn``    ``reset_apb``,               36 resets of 80.2 to 90.2 ns. The older     PASS
                               ``reset_in_update_apb``      loop of ``run_reset_apb`` holds 79.9 ns.
Minimum length, together       ``reset_both``,              Both for 80 ns. After the release the       PASS
                               ``run_reset_both``           first write lands, DOMAIN1 (written
                                                            narrow before) reads all ones, and a
                                                            DOMAIN1 batch reaches every core.
Random start state             sign-off gate simulation,    Every run on the synthesized and the        not run
                               own four-state checks        final netlist from three random starts and
                                                            all ones, and the four-state reset checks
                                                            of the RTL and the routed netlists.
Reset in each cycle of the     ``reset_clk``,               ``rst_n`` at each of 36 clk cycles from     PASS
update request and its         ``reset_in_update_clk``      the pclk edge before a mask write. The
acknowledgement (``rst_n``)                                 counters must read 0 after the full update
                                                            though the pclk bank held a snapshot of
                                                            earlier traffic. The mask must read back
                                                            and be the one in force.
Same, ``presetn``              ``reset_apb``,               ``presetn`` at each of 36 clk cycles from   PASS
                               ``reset_in_update_apb``,     the pclk edge before a mask write, while a
                               ``run_reset_apb``            batch posts and completes. The counters
                                                            must equal the model once the full update
                                                            is back, and a batch of the domain must
                                                            reach every core. Also at pclk cycles 0 to
                                                            11 (older loop).
Same, ``presetn`` in the       ``reset_both``,              ``presetn`` at pclk cycles 0 to 7 after     PASS
update after ``rst_n``         ``run_reset_both``           each ``rst_n`` release. Batches of domain 3
                                                            must complete.
=============================  ===========================  ==========================================  ======

The 36 offsets span about 42 ns. The clk half of the handshake is reset
about 3.5 ns after ``rst_n`` falls and the pclk half at the third pclk edge,
so the sweep lands ``rst_n`` in each clk cycle of the request's synchronizer
and capture, and in each pclk cycle from the request toggle to the
acknowledgement. The ``presetn`` sweep does the same.

The random start state was not run with these changes. It needs the
netlists and the whole sign-off. The last top sign-off passed it (24 of 24)
on the older testbench. As a stand-in, ``reset_clk``, ``reset_apb`` and
``reset_both`` were run on the RTL from random register values in
``tse_top`` (the simulator's two-state random start, seeds 1 to 3). All
passed except the 24 first-cycle reads of ``reset_apb``, which failed as
above.

Finding
-------

A read that was set up in the first pclk cycle after ``presetn`` rose
returned 0 and not the reset value. ``tse_apb_regs`` captured the read data
in the setup phase, while the synchronized ``presetn`` still held that
register cleared for four pclk edges. The read then waited four cycles and
ended with the cleared data. Writes in that cycle landed. This broke the
statement in the interface specification that an access in the first cycle
after the release is served with the reset values.

The RTL was changed after freeze for this finding (see the record RTL
freeze): the read data is now captured on the edge that raises
``apb_pready``, which is the setup phase's edge for an access that does not
wait. With that change the same command passed on the working tree::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed

Checks against wrong designs
----------------------------

Each new check was run against a copy of the RTL with one fault, in a
scratch copy of the repository, on the simulator in four states. The older testbench
of commit ac0fc8d ran on the same copies.

=================================================  ====================================  ===========  ===========
Fault                                              New check that failed                 New bench    Older bench
=================================================  ====================================  ===========  ===========
Reset synchronizer one plain flop short            ``ingress_ready`` at 39.8 ns          all three    passes
                                                   (``reset_clk``, ``reset_apb``,        fail
                                                   ``reset_both``)
``ingress_enable_q`` set by ``rst_n``              ``ingress_ready`` at 8.8 ns           all three    fails
                                                                                         fail
pclk half of the handshake not reset by ``rst_n``  POSTS before the cut, batches not     all three    only
                                                   completed, ``ingress_ready`` early    fail         ``reset_clk``
                                                                                                      fails
``pready_q`` not reset by ``presetn``              ``apb_pready`` at pclk edge 11,       two fail     passes
                                                   POSTS after ``presetn``, CONTROL
                                                   after both resets
``domain_mask_q`` not reset by ``presetn``         DOMAIN1 mask after both resets        all three    fails
                                                                                         fail
clk half of the handshake not reset by             none                                  passes       passes
``presetn``
=================================================  ====================================  ===========  ===========

The last fault is not caught. The clk half takes the drop of the request
toggle under ``presetn`` as a new request and copies the reset values, so
the ports behave as with the reset in place. This is listed as a weakness.

What was not run
----------------

Gate simulation, mutants and the own four-state checks were not run with
these changes. Gate simulation now repeats longer reset runs, so it will
take longer than the 776 s of the last top sign-off.
