019 Release run
===============

``make release`` ran ``signoff run signoff/gateway_ldpc.toml --release -j 4
--out build/signoff_release`` on the build of run 018, in the same clone at
commit 3d30c1f, with nothing in ``signoff/pending``. It took 4,898 s (82
minutes) and ended in SIGNOFF PASS with the release bars, nothing open.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 114 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  structure    6 of 6 items passed, 137 s
    PASS  grid         7 of 7 items passed, 192 s
    PASS  crossings    2 of 2 items passed, 408 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  bench        14 of 14 items passed, 1010 s
    PASS  electrical   13 of 13 items passed, 1474 s
    PASS  parasitics   3 of 3 items passed, 1487 s
    PASS  slack        36 of 36 items passed, 1501 s
    PASS  corners      11 of 11 items passed, 1502 s
    PASS  coverage     9 of 9 items passed, 1528 s
    PASS  rtl          7 of 7 items passed, 2022 s
    PASS  macros       15 of 15 items passed, 2353 s
    PASS  equiv        6 of 6 items passed, 2844 s
    PASS  power        3 of 3 items passed, 2844 s
    PASS  routing      6 of 6 items passed, 3404 s
    PASS  exceptions   3 of 3 items passed, 3512 s
    PASS  constrained  19 of 19 items passed, 3515 s
    PASS  clocks       10 of 10 items passed, 3515 s
    PASS  sdc          20 of 20 items passed, 3516 s
    PASS  ir           2 of 2 items passed, 3929 s
    PASS  gatesim      22 of 22 items passed, 3960 s
    PASS  drc          3 of 3 items passed, 4808 s
    PASS  mutants      2 of 2 items passed, 4890 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gateway_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of ``report.json`` equals that of run 018 but the bench's
simulation time (3.74 s against 3.60 s): setup +53.2 ps at SS, hold +7.1 ps at
FF in both modes, shift setup +2,051 ps at SS, clock skew 18.2 ps, clock slew
24.8 ps, clock latency 282.0 ps at SS, IR drop 2.20% (15.4 mV), power
258.5 mW at TT, 110,726 cells, mutants 29 of 30, coverage 100% of lines and
branches.

Its notes name what the release leaves out or estimates, as in run 018.


- The DRC deck ran on 76 of the die's 378 windows, and the rest were not
  judged.
- The SRAMs are black boxes with typical-only views, so their paths, their
  power and the drop are estimates.
- The rtl check is not a full proof. 10 of 84,149 compare points, in the
  syndrome counter of the packer (``u_packer.u_syndrome.count_high``), rest
  on 20,000 random cycles, and the scan outputs are not compared. The
  project's own ``make equiv`` proves the routed netlist through synthesis
  (run 013).
- Mutant 21 survives (``u_check_state_1.read_pending`` stuck at 1), which is
  equivalent at the ports (``doc/design_review.rst``).
