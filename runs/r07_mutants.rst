r07: mutant draws
=================

``signoff run signoff/ccs_top.toml --only lock,design,bench,mutants`` on the first complete bench::

    FAIL  mutants      1 of 2 items passed, 705 s
          fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors showed that per-queue ring state was checked in a few queues of one pipe, FIFO
overflow and ring-read collisions in pipe 0 only, and the time at which READY reopens after rst_n
not at all. The bench now sweeps every queue of every pipe through the rings, overflows the FIFO in
all four pipes, checks READY against the 163 clk edges that the specification gives, and moves a
listed flow down past six others. At K = 8 the vote run first failed in the bench itself (the list
filled and raised the floor under the stale-miss phase); it now ends an epoch before that phase.

==================== ============ ============
Draw                 first        after
==================== ============ ============
top, all             21 of 30     26 of 30
top, control         15 of 20     19 of 20
pipe, all            not run      29 of 30
pipe, control        not run      20 of 20
==================== ============ ============

Survivors that no port can see, with the reasoning: the vote unit's reset term in ``sample_ready``
(the FIFO is reset a cycle earlier, so nothing is there to take), the FIFO's full term in one entry's
gate (the overwritten entry is the one leaving), a vote bank's inverted write clock (the read that
would see it is always replaced by a forwarded result), an extra bank read enable (no operation uses
that read), the register file's request toggle in ``request_seen`` (cleared before the register file
leaves reset), and at the pipe level the candidate buffer's gate enable in reset (the merge reads
the candidate fields only with ``cand_valid``). The EPOCH_DONE set-wins-over-clear check stays weak:
at the ports it cannot be told apart from a one-cycle difference in latency.
