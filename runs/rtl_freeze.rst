RTL freeze
==========

The RTL is frozen at commit 54391bf. The files under ``rtl/`` and
``design.json``'s RTL list have not changed since, and every layout run from
place-10 on is built from that RTL. After the freeze an RTL change needs a
reason from a report, a review or a failing test, given in its commit and in a
record here.

Last changes before the freeze
------------------------------

=======  =====================================  ==========================================================
Commit   Change                                 Reason
=======  =====================================  ==========================================================
befed47  flushes use only spare packer          failing test: the bench run flush failed on 29 of 100
         capacity                               seeds, with evictions dropped behind a full victim FIFO
6dd43a2  ``QUEUE_DEPTH`` set to 3               failing test: the workload run reached 999 updates per
                                                kcycle at depth 2 (bench-q2)
54391bf  registered bank directory write        report: the row clock-gate enables missed setup by
                                                56.5 ps after repair on the first clock tree (cts-1),
                                                see `Registered directory write <directory_write.rst>`_
=======  =====================================  ==========================================================

State at the freeze
-------------------

The figures are those of the runs named, on the frozen RTL.

===============================  ===================================  ==============
Figure                           Value                                Run
===============================  ===================================  ==============
bench runs                       12 of 12 pass                        signoff-ci2
workload                         1000 updates per kcycle              signoff-ci2
mutants                          28 of 30 and 19 of 20                signoff-ci2
line and branch coverage         99.8% (1038 of 1040) and 99.8%       signoff-cov2
                                 (426 of 427)
four-state reset check           no control output unknown            xcheck-1
synthesized cells                128,577                              synth-4
===============================  ===================================  ==============

The first coverage run (signoff-cov, commit 18d48ab) was made before the
registered directory write, so coverage was measured again on the frozen RTL
(signoff-cov2). Coverage is part of CI from commit 93c1589 on.

Open at the freeze
------------------

The bench run evict on seed 303, which is not one of the twelve listed runs,
sees a flush command take 1,040 cycles against the 1,000 stated in the
interface specification. It behaves the same before and after 54391bf, and it
is not settled whether the bound or the run's traffic is wrong. Two drawn
mutants survive with no test that the specification supports. Both are listed
in ``signoff/pending``.
