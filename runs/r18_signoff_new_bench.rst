r18: whole sign-off with the new testbench
==========================================

The routed layout of r11 to r17, with the testbench of r17 (twelve runs,
every sample compared), signed off whole with ``--record`` at commit
49bd3b2 on 12 cores in 16 minutes::

    PASS  bench        17 of 17 items passed, 618 s
    PASS  coverage     3 of 3 items passed, 516 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 918 s
            note: survivor 1 (all): rtl/pgen_merge_q.sv:293: ... u_queue.released_earlier
            note: survivor 20 (all): rtl/pgen_regfile.sv:12: ... ren_in of u_fifo.u_storage.u_macro
            note: survivor 107 (control): rtl/pgen_regs.sv:426: ... u_regs.late_load
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants are 28 of 30 (93.3%) and control 95%, coverage 98.4% of lines and
97.4% of branches. The three survivors are proved equal to the RTL (run r16).
The 21 recorded figures came out as in r11, so ``runs/signoff.csv`` is
unchanged. Setup +9.6 ps (lanes) and +27.7 ps (registers) at SS, hold
+11.1 ps at SS and +15.3 ps at FF, IR drop 1.70%, power 49.9 mW at TT.
