Sign-off of three layouts: releases 1.0.1 and 1.1 and the 125 MHz grade
=======================================================================

Run ``full-signoff-12`` is ``make signoff G125_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 215649e,
the first commit with the grade's views, with an empty HOME. It rebuilt the layout of releases 1.0 and 1.0.1
(DEF sha256 40cbd610..., as in runs ``full-signoff-8`` to ``-11``), the ECO of release 1.1 on it (DEF sha256
a38b239d...) and the grade (DEF sha256 c02f4ddb..., the same as in the working tree that made the grade's
records), with the GDS and views of each. So the grade's scripts and settings leave the two releases'
layouts exactly as they were.

Memory decided the order. Another sign-off run of the grade, started by hand beside this one in the
working tree, was killed by the kernel for lack of memory after 27 minutes (run ``g125-record``, below),
and when this run came to its sign-off, 24 GB of memory were free, under the 30 GB that ``make signoff``
asks for three runs side by side. It therefore ran releases 1.0.1 and 1.1 side by side and the grade after
them, as it is written to do.

Releases 1.0.1 and 1.1
----------------------

::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS msr_top-eco: 33 passed; not applicable: levels

Both caught the eleven planted faults and met their records (``record 19 of 19``). Their figures equal those
of run ``full-signoff-11``: setup +1.680 and +1.573 ns, hold +0.074 ns, power on the workload 23.307 and
23.318 mW.

The grade
---------

After the two, the grade's run (with ``--record``) ended::

    SIGNOFF PASS msr_top_g125: 31 passed; not applicable: frozen, levels, record
    figures: ... power_mw=29.15 period_ns=8 setup_slack_ns=0.095072 hold_slack_ns=0.081408 ...

``record`` is not applicable in a run that writes the record: its 17 figures went into ``runs/signoff.csv``
as rows of ``msr_top_g125``. The grade's main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 125 MHz grade
   * - worst setup slack, slow corner
     - +1.573 ns (10 ns)
     - +0.095 ns (8.0 ns)
   * - worst hold slack, fast corner
     - +0.074 ns
     - +0.081 ns
   * - core_clk latency and skew at the registers (sign-off)
     - 2.276 / 0.309 ns
     - 2.430 / 0.315 ns
   * - port registers, farthest from the mean (slow)
     - 0.143 ns
     - 0.183 ns (``u_hist2.rd_data[16]``, of the ones sign-off counts as port registers)
   * - static drop, VDD / VSS
     - 0.053% / 0.030%
     - 0.058% / 0.043%
   * - power on the workload, typical corner
     - 23.31 mW
     - 29.15 mW (clock 9.82, sequential 14.14, combinational 4.86, macros 0.33 mW)
   * - cells after synthesis / placed
     - 62,462 / 76,259
     - 62,667 / 77,798
   * - coverage, mutants, faults
     - 98.6% / 97.7%, 27 of 30 and 20 of 20, 11 of 11
     - the same

The worst setup paths at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt`` of the run)::

    0.0951 | Startpoint: smp_valid (input port clocked by core_clk) | Endpoint: u_capture.cap_snap[15]$_DFFE_PP1P_
    0.1652 | Startpoint: u_hist0.u_macro | Endpoint: u_hist0.rd_data[26]$_DFF_P_
    0.1659 | Startpoint: u_hist0.u_macro | Endpoint: u_hist0.rd_data[16]$_DFF_P_
    0.1688 | Startpoint: u_hist0.u_macro | Endpoint: u_hist0.rd_data[7]$_DFF_P_

and the worst hold paths at the fast corner::

    0.0814 | Startpoint: u_hist1.data_q[18]$_DFF_P_ | Endpoint: u_hist1.u_macro
    0.0823 | Startpoint: u_cand1.data_q[46]$_DFF_P_ | Endpoint: u_cand1.u_macro
    0.0824 | Startpoint: u_cand1.address_q[1]$_DFFE_PP_ | Endpoint: u_cand1.u_macro

The worst setup path starts at the sample port with its 4.0 ns budget and runs through 17 cells of the
snapshot counter's enable and increment, 3.02 ns, into ``cap_snap[15]``. The history reads follow with
+0.165 ns.

Own checks
----------

``make signoff`` ran the own checks of each layout after the last sign-off run and ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    signoff of release 1.0: 0 of 8 parts failed
    SIGNOFF PASS msr_top-eco: 33 passed; not applicable: levels
    signoff of the 1.1 ECO: 0 of 9 parts failed
    SIGNOFF PASS msr_top_g125: 31 passed; not applicable: frozen, levels, record
    signoff of the 125 MHz grade: 0 of 10 parts failed
    signoff: 0 of 27 parts failed

The same checks had also been run by hand in the same clone while the grade's sign-off ran, with the same
results (7, 8 and 9 checks, none failed). The grade's run at the release bars is open.

Run ``g125-record``
-------------------

``signoff run signoff/msr_top_g125.toml --record`` in the working tree at commit cc49192 (same layout), started
at 16:48 beside this run's builds, its two first sign-off runs and the extra DRC deck. It passed 22 checks
(among them slack, clocks, sdc, electrical, corners, equiv and rtl) and was then killed by the kernel's
out-of-memory handler (7 GB resident, 17:15). A run that ran out of memory proves nothing, so none of its
figures is used or recorded.
