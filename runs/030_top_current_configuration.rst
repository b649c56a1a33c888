usb4_tl: run 029's layout under the configuration of 763b697
=============================================================

Run 029 failed only on two stale pending rows. Its layout (9aad217, build
b029) was given a whole run again with the configuration of 763b697 and the
limits copied again from the lock, which add a goal on die_area_um2 at each
level: ``signoff run signoff/usb4_tl.toml -D build=... -j 10 --record``.

The run shared the machine with the closing run's layout and sign-off and
with several simulations, and was slow. After 8,224 s every check it had
reached had passed: lock, size, design, structure, bench, placement,
coverage, equiv, crossings, gatesim, lvs, rtl, grid, electrical,
parasitics, slack, corners, power, macros, ir, routing, mutants and drc.
The timing audits (exceptions, clocks, constrained, sdc) were still running
when the closing run's sign-off of the top was stopped by the kernel for
want of memory (14.7 GB in its main process). Run 030 was stopped at 12,900
s to give the closing run the memory, so exceptions, clocks, constrained,
sdc, levels, goals and record have no result and the run has no verdict.

The RTL has since changed (findings C1, C2, C4, C6), so this layout is no
longer the design's, and the run was not repeated.
