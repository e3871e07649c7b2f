r49: clean make signoff, started at 8f548b6, stopped in the pipe's ECO
======================================================================

r49 is ``make -k -j4 SIGNOFF_CORES=6 signoff`` from a clean clone of ``8f548b6`` with an empty build
folder, started at 05:28 UTC at nice 10 beside r48, to become the run of record of the top's new ECO
clock steps. Before any ECO stage ran, the clone was brought to ``2083932`` (06:28) and to
``4dc7c60`` (07:36) by fast-forward, and the content stamps of the ECO stage were written again from
those files; ``make`` itself kept the settings it had read at ``8f548b6``, which differ from
``4dc7c60``'s only in ``CLOCK_FAR_UM``, which ``4dc7c60``'s script no longer reads. The run was paused
(SIGSTOP) from 07:03 to 07:40 and from 08:37, so that r48's ECO and sign-off had the cores, and it
ends with the session.

Where it stopped: the pipe in its second ECO round. So far it repeats r46 byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5, r49 and r46
   * - ``ccs_pipe/8_route.odb``
     - ``9fb4472602e18d52fcc0d7dd8ac73123``
   * - ``ccs_pipe/8_eco.odb``
     - ``97c5ce76a7c2ffd907a2e5aa53591fd9``

The top was synthesized and waits for the pipe's views. Nothing of r49 was signed off. If its build
folder survives, ``make`` at the same commit goes on from the stages it finished.
