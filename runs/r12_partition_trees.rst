==============================================
r12: reworked partition trees, denoiser routed
==============================================

Both partitions were run from the floorplan at commit c206758's flow (7 threads). The
clock tree stage now drives each memory from one level above its nearest register
leaf, sizes up leaf buffers with slow edges, and pads the early port registers. The
denoiser holds back a fifth of each layer in global routing instead of nothing, and
the lane's repair there keeps slew and capacitance margins.

Global route of the denoiser at 0%, 10%, 20%, 25% and 30% held back, on its r11 tree
(one trial each, global route only):

=========  ========  ========  ========  ========  ========
held back  0%        10%       20%       25%       30%
=========  ========  ========  ========  ========  ========
overflow   0         0         0         3         358
=========  ========  ========  ========  ========  ========

At 0% the detailed router had stalled at 9 violations for over 20 passes in r11. At
20% it reached 6 after 36 passes and ended there. All six are M4 spacing between a
net and the bank it reads, at the same pin of six banks (y = 59.78 um):

::

   FAIL routing   rules/Metal_Spacing/M4: 6, bank_data[160] and
                  inst:u_banks/g_set[1].g_bank[0].u_sram/u_macro at 33.114 59.784 um, ...

Figures after extraction, from each partition's own timing and its ``signoff`` run:

==========================  =====================  =====================
                            lane                   denoiser
==========================  =====================  =====================
setup, func SS              +4.6 ps                +19.8 ps
hold, func FF               -60.8 ps (66 ends)     +1.3 ps
port skew (limit 47.1 ps)   104.3 ps               pass
clock-pin slew at TT        196.9 ps, 111 pins     90.4 ps, 22 pins
signal slew                 12 pins, 330 ps        pass
router violations           1 (M4, VSS)            6 (M4, bank pin)
DRC, LVS, IR, power         pass                   pass (power 80.3 mW)
==========================  =====================  =====================

The tree changes did what they were meant to at the tree stage: the lane's hold
buffers after the tree fell from 4,999 to 3,554 and its port registers came within
31 ps of their mean on the placement estimate. The routed lane did not keep that. Its
hold misses are all on the write-data registers of the symbol 3 memory and on scan
inputs in the correlator, and its worst clock-pin slews are on gated leaf nets beside
the east memories. One of them, ``clknet_3_2__leaf_u_core_settings/active_clk``, has
six registers within 14 um at x = 137 um, but its leaf buffer stands at x = 167 um on
the far side of the symbol 2 memory. The partition has no horizontal layer over a
memory (M4 is blocked, M6 belongs to the top), so the net runs round the memory's
north end on M2 and M3 and reads 197 ps at TT. The tree builder put the branch point
on the memory and legalization moved the buffer to its far edge. The gated branches
that end beside the memories then come out 100 ps late, which is the port skew.

Two fixes follow, neither yet measured after routing. The clock tree stage moves every
leaf buffer to the centre of its registers before legalizing (42 moved in the lane),
and a closure stage after detailed routing extracts the routed database, sizes up
clock buffers with slow edges, repairs hold on the extracted parasitics and routes the
touched nets again. On the r12 lane it added 250 hold buffers, sized up 11 clock
buffers and took hold from -59.9 ps to +8.0 ps before the reroute.

Also from these runs: the denoiser's ``structure`` check fails on its unread
``est_last`` (only an RTL assertion reads it; now listed under [[allow]]) and its
crossings were unlisted (entries now written from the check's drafts). Its mutants
scored 80% against 85%, with seven survivors, and its ``rtl`` check reports 598
registers differing. The lane's ``rtl`` check, run alone on the r11 netlist,
reports 1,139 registers: 880 are RTL registers without a partner, mostly the
CORDIC's unpacked arrays (``x``, ``y``) and ``theta``, whose names synthesis changed,
and the correlator's accumulators differ downstream of them. The gate-level bench
passes on the same netlist. Every slack figure rests on the memories' typical-only
views and is an estimate.
