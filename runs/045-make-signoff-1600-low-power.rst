045 make signoff-1600-low-power from a fresh clone
==================================================

``make signoff-1600-low-power THREADS=8`` from a fresh clone of commit
6b17177 with an empty build folder ended in ``make signoff-1600-low-power:
PASS`` after 2,818 s (47.0 minutes), with CI (run 047) running beside it for
its first 20 minutes.

The target built release 1.0 through routing and ECO 1 (the 1.0 DEF and the
ECO DEF byte for byte those of the earlier builds, run 047), then the
revision through routing in ``build/lp1600``, whose routed DEF is byte for
byte that of run 044, its GDS, its views and their check (PASS at SS, TT and
FF in both modes, none of 4,991 abstract M7 shapes in the bands), then::

    PASS  frozen       4 of 4 items passed, 280 s
    PASS  slack        36 of 36 items passed, 874 s
    PASS  power        3 of 3 items passed, 1067 s
    PASS  rtl          7 of 7 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  gatesim      22 of 22 items passed, 1866 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  mutants      2 of 2 items passed, 2237 s
          note: survivor 22 (all): .../rtl/ldpc_regfile_128x64.v:62: u_check_state_1.read_pending stuck at 1
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_1600_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the revision's copy passed, 8 of 8::

    PASS   scan-shift            16 chains of 1661 to 1662 flops, 3340 shifts at 4.0 ns, every bit out after its chain's length
    PASS   scan-capture          16 patterns with 40 capture edges, 26578 of 26578 scan flops compared, ..., 52 of 52 clock gates both open and closed, 36 of 36 macro clock pins (36 gated) as in the RTL at every capture edge
    PASS   reset-state           in_ready 1 after edge 5 with rst_n high, control outputs unknown in 0 of 2243 cycles, 34 of 34 output beats of one codeword taken, 0 unlike the model's
    PASS   vt-mix                16.91% SLVT (19050 of 112664 cells; LVT 93614, RVT 0, other 0), limit 32%
    PASS   register-fanout       largest 31 sinks, 0 of 26578 registers over 32
    PASS   clock-tree            insertion 297.9 to 313.6 ps (mean 304.3, limit 355), skew 15.7 ps (limit 30) at 26578 registers, slow corner
    PASS   layer-latency         39 cycles at 64 lanes, limit 40; at the macros in 11 runs, 42 codewords, largest 39 cycles
    PASS   floorplan-targets     21 items of scripts/check_layout.py

and so did the lockstep against release 1.1 (``lockstep: PASS, 11 runs,
164267 edges compared, every output equal to release 1.1's``), the bench
with the gates held open (``gates open: PASS, 11 runs``), the gate pulse
check (``gate pulse: PASS, +test=workload, 52 gates seen, 52 opened, 52
closed, 470717 pulses checked, 0 errors``) and equivalence of the revision's
routed netlist with its RTL.

Every sign-off figure equals run 044's on the same layout: 225.91 mW at TT,
setup +32.3 ps and hold +6.7 ps, 99,990 synthesized and 112,664 routed cells,
17,172.2 um2 and 902,681 um of wire; the record check compared them with the
rows of run 044. The rtl check passed with the ten register groups of
``[[retimed]]``, 19 of 83,693 compare points resting on its random runs. The
mutant check drew the same mutants as run 038 did for release 1.3 and caught 29
of the 30 over all modules. Mutant
21, ``scan_en`` inverted at the test enable of ``g_delay_line[3]``'s write
gate, which survived in run 037, was caught by the gate pulse bench in the
workload, and mutant 9 by the bench with the gates held open. Survivor 22 is
equivalent at the ports, as in releases 1.1 and 1.3.
