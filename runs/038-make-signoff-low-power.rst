038 make signoff-low-power from a fresh clone
=============================================

``make signoff-low-power THREADS=8`` from a fresh clone of commit 1917b4a with
an empty build folder ended in ``make signoff-low-power: PASS`` after 3,193 s
(53.2 minutes), with CI (run 040) running beside it for its first 21 minutes.

The target built release 1.0 through routing and ECO 1 (the synthesized
netlist, the 1.0 DEF and the ECO DEF byte for byte those of run 021), then the
revision through routing in ``build/low_power``, whose routed DEF is byte for
byte that of run 037, its GDS, its views and their check (PASS at SS, TT and
FF in both modes, none of 4,836 abstract M7 shapes in the bands), then::

    PASS  frozen       4 of 4 items passed, 325 s
    PASS  slack        36 of 36 items passed, 934 s
    PASS  power        3 of 3 items passed, 1636 s
    PASS  rtl          7 of 7 items passed, 1943 s
    PASS  ir           2 of 2 items passed, 2117 s
    PASS  gatesim      22 of 22 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 2440 s
    PASS  mutants      2 of 2 items passed, 2604 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the revision's copy passed, 8 of 8::

    PASS   scan-shift            16 chains of 1665 to 1666 flops, 3348 shifts at 4.0 ns, every bit out after its chain's length
    PASS   scan-capture          16 patterns with 40 capture edges, 26642 of 26642 scan flops compared, ..., 52 of 52 clock gates both open and closed, 36 of 36 macro clock pins (36 gated) as in the RTL at every capture edge
    PASS   reset-state           in_ready 1 after edge 5 with rst_n high, control outputs unknown in 0 of 2243 cycles, 34 of 34 output beats of one codeword taken, 0 unlike the model's
    PASS   vt-mix                8.44% SLVT (9309 of 110323 cells; LVT 101014, RVT 0, other 0), limit 32%
    PASS   register-fanout       largest 32 sinks, 0 of 26642 registers over 32
    PASS   clock-tree            insertion 329.8 to 344.8 ps (mean 334.8, limit 355), skew 14.9 ps (limit 30) at 26642 registers, slow corner
    PASS   layer-latency         39 cycles at 64 lanes, limit 40; at the macros in 11 runs, 42 codewords, largest 39 cycles
    PASS   floorplan-targets     21 items of scripts/check_layout.py

and so did the lockstep against release 1.1 (``lockstep: PASS, 11 runs,
164267 edges compared, every output equal to release 1.1's``), the bench
with the gates held open (``gates open: PASS, 11 runs``) and equivalence of
the revision's routed netlist with its RTL.

Every sign-off figure equals run 037's on the same layout: 201.19 mW at TT,
setup +27.5 / +123.9 / +171.1 ps and hold +21.7 / +12.4 / +7.1 ps at SS / TT
/ FF, shift setup +1,732.7 ps at SS, static drop 2.02% (14.1 mV), clock skew
25.6 ps, slew 29.3 ps and latency 308.6 ps, 98,665 synthesized and 110,323
routed cells, 16,945.1 um2 and 898,634 um of wire. The record check compared
them with the rows that run 037 wrote. The mutant check left survivors 21 and
22 of run 037, and the extra bench caught survivor 9.
