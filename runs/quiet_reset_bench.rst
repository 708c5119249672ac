Quiet-time reset bench
======================

The quiet-time reset ECO sets the reset value of QUIET_CYCLES to 602, so
that the quiet time at the reset value lasts 602 ns on the 1.0 GHz grade, as
512 cycles did at 850 MHz. The RTL change is ``eco/quiet_reset/rtl.patch``,
which edits only QUIET_CYCLES_DEFAULT in the package. The APB register's
reset is the only reader of that constant, so neither partition changes. The
bench change is ``eco/quiet_reset/bench.patch``. ``make quiet-reset-sources``
applies both after the mask-hold patches to a copy in
``build/quiet_reset/src``, and ``designs/tse_top_1ghz_quiet.json`` names
that copy.

The mask-hold bench compared CONTROL after reset with the package constant,
and its reference model took the value after ``presetn`` from the same
constant, so it passed with any reset value. All twelve of its runs passed
on the 602 copy, as they do on the 512 one. The
patched bench holds 602 as a constant of its own (``QUIET_CYCLES_RESET`` in
``tse_tb.sv``) and hands it to the model, and reads the package constant
nowhere.

Measuring the quiet time
------------------------

The bench sees only the top's ports. It counts the cycles from the first
``ingress_ready`` after the ``rst_n`` release, which rises with the landing
of the full update, to the first multicast flit, while a one-entry batch
from every cluster waits in the hub. That span is the quiet time plus a
fixed delay of the ports. Each run first finds that delay with
QUIET_CYCLES = 200 written while the core domain is in reset, which the full
update then carries, and later requires the span less the delay to equal
602 for a quiet time at the reset value. The delay is 6 cycles on the
patched RTL, in both simulators.

New checks and where they run
-----------------------------

The bench keeps its twelve runs. The new steps are added to the end of the
three reset runs, and the reads after ``presetn`` are added where each run
already asserts it.

==============  ==============================================================
Run             What it adds
==============  ==============================================================
every run       CONTROL reads 0x0000_025A after the ``presetn`` at boot
``reset_clk``   ``rst_n`` alone in traffic with 200 written in reset (the
                ports' delay). ``presetn`` alone in traffic, with CONTROL read
                in the first ``pclk`` cycle after the release. Then ``rst_n``
                alone in traffic, with a post presented on every cluster
                through the release and from the first ``clk`` cycle on. The
                quiet time must be exactly 602 cycles
``reset_apb``   After each of the 12 ``presetn`` cuts of an all-ones write,
                either CONTROL is read in the first ``pclk`` cycle, or the cut
                word is written in that cycle and CONTROL read next.
                CONTROL is also read after each of the 36 cuts of an update
                and after ``presetn`` with MASK_HOLD, 50 reads with the one
                at boot
``reset_both``  Each of the 12 earlier releases of ``presetn`` is now followed
                by a CONTROL read before CONTROL is written. Ten of them
                have an access in the first ``pclk`` cycle, the read itself
                or a write of a mask word with the read next. Then both resets together in traffic, released in one step
                just after a ``pclk`` edge. CONTROL is read in the first
                ``pclk`` cycle, posts are presented through the release, and
                the quiet time must be exactly 602 cycles
==============  ==============================================================

Because the model now returns QUIET_CYCLES to 602 at ``presetn``, its
existing check that no multicast leaves within QUIET_CYCLES of the ``rst_n``
release also uses the bench's value.

The new steps lengthen the reset runs at 1.0 ns as follows:

==============  ==================  ==================
Run             Mask-hold bench     Patched bench
==============  ==================  ==================
``reset_clk``   29,885 cycles       32,615 cycles
``reset_apb``   22,035 cycles       22,395 cycles
``reset_both``  10,605 cycles       13,575 cycles
==============  ==================  ==================

Results
-------

``make quiet-reset-bench`` runs the twelve runs of the design, with their
``+period_ns=1.0``, in the simulator two at a time (6.5 s in all)::

    bench: PASS reset_clk, 885 ms
    bench: PASS reset_apb, 890 ms
    bench: PASS reset_both, 995 ms
    bench: 12 passed, 0 failed

The quiet-time lines of the two runs that measure it::

    [30486] reset_clk, programmed quiet time: ingress opened at cycle 30280, first multicast 206 cycles later
    [32018] reset_clk, quiet time at the reset value: quiet time 602 cycles, 608 measured less 6 at the ports
    [12918] reset_both, quiet time at the reset value: quiet time 602 cycles, 608 measured less 6 at the ports

``make quiet-reset-bad`` reverses the RTL patch on a copy of the sources,
so that QUIET_CYCLES resets to 512 again, and runs the same twelve runs
(6.4 s). The target fails if the bench passes, as it did with the
mask-hold bench in place of the patched one. Every run failed, at least on
the CONTROL read at boot, and the target ended with "the bench failed the
copy that resets QUIET_CYCLES to 512"::

    bench: FAIL reset_clk, exit 1, 125 errors, 1149 ms
    bench: FAIL reset_apb, exit 1, 51 errors, 970 ms
    bench: FAIL reset_both, exit 1, 196 errors, 899 ms
    bench: 0 passed, 12 failed
    ERROR [cycle 31928] reset_clk, quiet time at the reset value: quiet time of 512 cycles after rst_n, expected the reset value 602
    ERROR [cycle 12128] reset_both, quiet time at the reset value: quiet time of 512 cycles after rst_n, expected the reset value 602
    ERROR [cycle 1055] reset_apb: CONTROL read in the first pclk cycle after presetn gave 00000200, expected 0000025a

On that copy the model's own check fails too, with multicast flits about 570 to
601 cycles after the release, inside its quiet time of 602.

Sign-off runs the bench in another simulator. Its bench group, run from a
scratch copy of the 1.0 GHz top's configuration with the design pointed at
``designs/tse_top_1ghz_quiet.json``, gave::

    PASS  bench        16 of 16 items passed, 146 s
    figures: bench_batch_cycles=17 bench_ack_to_completion_cycles=9 bench_single_cluster_batch_cycles=17

and on the 512 copy ``FAIL  bench        0 of 12 items passed, 138 s``,
with the same quiet-time findings in ``reset_clk`` and ``reset_both``.

Not covered
-----------

* The delay of the ports is measured, not given, so an error of the quiet
  counter that is the same for every value cancels out. A scratch copy whose
  quiet time ends one cycle early passed every run (607 measured less 5). A
  copy whose quiet time ignores the landed value and always counts 602
  failed both measuring runs (quiet time of 200 cycles), and so does any
  reset value other than 602.
* The quiet time at the reset value is measured after ``rst_n`` alone, once
  ``presetn`` has returned CONTROL to its reset value, and after both resets
  released together. The overlapping releases and the ``presetn`` cuts after
  ``rst_n`` are judged only by the model's check, which bounds the quiet
  time from below.
* A write to CONTROL in the first ``pclk`` cycle after ``presetn`` would
  hide the reset value, so the five places that made one now read CONTROL
  first. The writes in that cycle now go to mask words, and none follows
  the release of both resets together.
* Coverage, mutants and the final netlist were not run with this bench.
* The interface specification (Configuration registers, Quiet time and ack
  delay), the specification (Resets) and the integration notes still give
  512 as the reset value.
