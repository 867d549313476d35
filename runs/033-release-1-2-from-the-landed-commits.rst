033 Release 1.2: make release-1600 on run 032's build
=====================================================

``make release-1600`` (``signoff run signoff/gateway_ldpc_1600.toml --release
-j 4``) on the build of run 032, the fresh clone of commit bc1fcb8, in
2,084 s (34.7 minutes). The release bars allow nothing open, and
``signoff/pending`` is empty.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 348 s
    PASS  electrical   13 of 13 items passed, 748 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  power        3 of 3 items passed, 815 s
    PASS  equiv        6 of 6 items passed, 819 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  gatesim      22 of 22 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 1923 s
    PASS  mutants      2 of 2 items passed, 2079 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 17 checks passed as well. From the report's figures: setup
0.023787 / 0.104585 / 0.144911 ns and hold 0.021163 / 0.012218 / 0.007627
ns at SS / TT / FF in ``func``, the same hold in ``shift`` with setup
1.787311 ns at SS, power 286.0 mW, IR drop 2.438% (17.067 mV), clock skew
16.1 ps, clock latency 290.4 ps. These equal runs 028, 030 and 031, and
mutant 21 survives as in release 1.1 (listed in the README). Release 1.2 is
signed off at commit bc1fcb8.
