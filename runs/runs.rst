====
Runs
====

One row for each run that decided something. Slack is at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty, from the flow's own reports. Placement figures use placement parasitics and ideal clocks, and rest on
the SRAM's typical-only view (an estimate). Hold is reported from the clock tree on. Overflow is the global
router's, DRC the detailed router's count. Area is standard-cell area without fill.

=============================== ================= ========= ========= ========= ========== ===== =========== ==========================
run                             stage reached     WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area (um2)  record
=============================== ================= ========= ========= ========= ========== ===== =========== ==========================
tile-r1 trial netlist           placement         +170.4    0         —         —          —     2,853       `tile-r1 <tile-r1.rst>`_
top-r1 trial netlist            placement         −11.3     −11.3     —         —          —     7,702       `top-r1 <top-r1.rst>`_
tile-r2 first full pass         sign-off PASS     +33.9     0         +2.4      0          0     3,184       `tile-r2 <tile-r2.rst>`_
top-r2 placement with repair    placement         −4.0      −4.0      —         about 52k  —     7,700       `top-r2 <top-r2.rst>`_
tile-r3 north weight pins       sign-off PASS     +27.5     0         +7.5      0          0     3,172       `tile-r3 <tile-r3.rst>`_
top-r3 tree and routing         detailed route    −32.6     −207.6    +1.5      0          2,132 9,259       `top-r3 <top-r3.rst>`_
top-r4 routed, sign-off         sign-off FAIL     −37.9     −116.6    −19.7     0          0     8,974       `top-r4 <top-r4.rst>`_
top-r5 edge rows, aclk buffers  sign-off FAIL     −57.1     −57.1     −16.3     0          0     8,963       `top-r5 <top-r5.rst>`_
top-r6 ECO: grid, full reroute  detailed route    —         —         —         0          7–18  —           `top-r6 <top-r6.rst>`_
top-r7 rebuild on the new grid  sign-off FAIL     −116.5    −347.8    −28.4     0          0     8,991       `top-r7 <top-r7.rst>`_
tile-r4 288 nm weight pins      sign-off PASS     +65.1     0         +8.4      0          0     3,179       `tile-r4 <tile-r4.rst>`_
top-r8 ECO sees its changes     sign-off FAIL     −40.7     −305.8    −23.4     0          0     9,011       `top-r8 <top-r8.rst>`_
top-r9 second ECO round         sign-off FAIL     −110.7    −752.8    −105.7    —          3     9,036       `top-r9 <top-r9.rst>`_
top-r10 legal clock-cell moves  sign-off FAIL     −141.1    −1,482.8  −115.7    —          0     9,037       `top-r10 <top-r10.rst>`_
top-r12 halo stacks, hold cells sign-off FAIL     −28.5     −161.1    +29.3     —          0     9,037       `top-r12 <top-r12.rst>`_
top-r13 last ECO round          sign-off PASS     +2.1      0         +29.5     —          0     9,053       `top-r13 <top-r13.rst>`_
top-r14 new path, routed        detailed route    −76.1     −1,004.5  −17.7     0          0     —           `top-r14 <top-r14.rst>`_
tile-r5 clean rebuild           sign-off PASS     +65.1     0         +8.4      0          0     3,179       `tile-r5 <tile-r5.rst>`_
tile-r6 rebuild, slower machine sign-off PASS     +65.1     0         +8.4      0          0     3,179       `tile-r6 <tile-r6.rst>`_
top-r15 clean rebuild           ECO               −72.1     −194.7    −21.5     0          0     —           `top-r15 <top-r15.rst>`_
top-r16 rebuild, full reroute   ECO routing       −72.1     −194.7    −21.5     0          0     —           `top-r16 <top-r16.rst>`_
tile-r7 shift times scan_en     sign-off PASS     +65.1     0         +8.4      0          0     3,179       `tile-r7 <tile-r7.rst>`_
top-r17 Vt-swap ECO             sign-off FAIL     +9.3      0         +2.8      0          0     —           `top-r17 <top-r17.rst>`_
top-r18 ECO steps, trim round   sign-off PASS     +19.0     0         +4.5      0          0     —           `top-r18 <top-r18.rst>`_
top-r19 tile-output delay cells sign-off PASS     +18.5     0         +3.0      0          0     —           `top-r19 <top-r19.rst>`_
=============================== ================= ========= ========= ========= ========== ===== =========== ==========================
