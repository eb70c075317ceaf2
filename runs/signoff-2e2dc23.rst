Sign-off from a rebuild at commit 2e2dc23
=========================================

``make signoff`` rebuilt the layout from the committed files (synthesis to
GDS), ran the whole sign-off and the project's own checks. It took 30.5
minutes of wall time. The layout came out with the same figures as the
recorded run, so the record check passed on every figure::

    PASS  slack        39 of 39 items passed, 423 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: PASS, the final netlist is equal to the RTL (13 s)
    scan shift: PASS, every chain shifts 5330 cycles without a mismatch (6 s)
    reset x: PASS, every control output is 0 or 1 in the 400 cycles after reset (0 s)
    PASS macro lead: 0.998 ns at the slow corner, 0.8 to 1.2 ns allowed

Figures: setup slack +0.051 ns (slow), hold slack +0.104 ns (fast), power
173.69 mW, 104,612 synthesized cells, 2.824 mm2 of cells, 6.451 mm2 of die.
The DRC ran without the kit's extra and density rules, as in the recorded run.
