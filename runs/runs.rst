.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

==================
Taupo-DTM Runs
==================

Each run that decided something is listed below, with a record of its own.
Timing is at SS in ``func`` mode, hold at FF. Placement figures are the
placer's estimate with ideal clocks, and the overflow is that of a trial
global route. From run 04 on the clocks are propagated through the built
tree, and routed figures are extracted with the platform's rules and timed
with the flow's constraints (``scan_en`` free). DRC counts the router's
markers after detailed routing. The figures of runs 06 and later are the
sign-off command's own timing and checks.

====  ==============================  ===========  =========  =========  ========  ========  ====  ==========  =================
Run   Design                          Stage        WNS (ps)   TNS (ps)   Hold      Overflow  DRC   Cells       Area (um2)
====  ==============================  ===========  =========  =========  ========  ========  ====  ==========  =================
01    a651e6c, 3 and 2 windows        synthesis    --         --         --        --        --    82,583      12,500 (2 windows)
02    after a651e6c, early lanes      placement    -41.1      -775.3     -0.7      --        --    88,510      11,353 cells
03    afecf6b                         placement    +62.2      0.0        +0.2      0         --    87,352      11,145 cells
04    afecf6b, clock tree             clock tree   +27.8      0.0        +9.1      --        --    --          --
04    afecf6b, global route           global rt.   +3.0       0.0        +3.6      0         --    --          --
05    afecf6b, detailed route         routed       +26.5      0.0        -0.9      0         0     --          --
06    afecf6b, recovery, sign-off     sign-off     +20.3      0.0        -1.0      0         0     87,318      11,487 cells
07    cac2680, clean checkout         sign-off     +19.7      0.0        +5.0      0         0     88,238      11,557 cells
08    311833e, clean checkout         sign-off     +20.2      0.0        +2.5      0         0     87,872      11,536 cells
09    e529d69, clean, base            sign-off     +43.1      0.0        +2.1      0         0     88,219      11,553 cells
09    e529d69, clean, recovered       sign-off     +20.1      0.0        +2.2      0         0     88,219      11,553 cells
10    824efbd, clean, base            sign-off     +46.0      0.0        +3.9      0         0     88,301      11,559 cells
10    824efbd, clean, recovered       sign-off     +20.1      0.0        +3.9      0         0     88,301      11,559 cells
11    521b6e0, release 1.0, base      release      +46.0      0.0        +3.9      0         0     88,301      11,559 cells
11    521b6e0, release 1.0, recov.    release      +20.1      0.0        +3.9      0         0     88,301      11,559 cells
12    run 10's global route, again    routed       --         --         --        0         0     --          --
13    41f08cc, clean, base            sign-off     +44.0      0.0        +4.1      0         0     88,326      11,561 cells
13    41f08cc, clean, recovered       sign-off     +20.1      0.0        +4.1      0         0     88,326      11,561 cells
14    e37623f, spares, placement      placement    +39.6      0.0        -1.7      0         --    88,777      11,315 cells
14    e37623f, spares, clock tree     clock tree   +12.6      0.0        +10.5     --        --    --          --
14    e37623f, spares, global route   global rt.   +19.8      0.0        +7.1      0         --    --          --
15    2e2793f, ECO round on run 10    ECO repair   +43.6      0.0        +14.0     --        --    --          --
16    706ff2d, clean, ECO in session  ECO route    +50.8      0.0        +14.0     0         140   --          --
17    208f103, ECO child sessions     ECO route    +50.7      0.0        +11.2     0         0     --          --
17    3ad216c, base                   sign-off     +50.7      0.0        +11.2     0         0     89,808      11,735 cells
17    3ad216c, recovered              sign-off     +20.0      0.0        +11.6     0         0     89,808      11,735 cells
18    208f103, clean, beside run 17   det. route   --         --         --        --        --    --          --
19    63b88e1, incremental ECO        ECO route    +52.5      0.0        +12.1     0         0     --          --
19    63b88e1, release 1.1, base      sign-off     +52.5      0.0        +12.1     0         0     89,788      11,733 cells
19    63b88e1, release 1.1, recov.    sign-off     +20.0      0.0        +12.0     0         0     89,788      11,733 cells
20    151eb26, global route           global rt.   +6.8       0.0        +2.3      0         --    --          --
20    151eb26, incremental ECO        ECO route    +27.8      0.0        +9.2      0         0     --          --
20    0a3d205, SRAM checks, base      sign-off     +27.8      0.0        +9.2      0         0     89,446      11,709 cells
20    0a3d205, SRAM checks, recov.    sign-off     +20.0      0.0        +9.1      0         0     89,446      11,709 cells
21    b1a572f, clean, base            sign-off     +27.8      0.0        +9.2      0         0     89,446      11,709 cells
21    b1a572f, clean, recovered       sign-off     +20.0      0.0        +9.1      0         0     89,446      11,709 cells
====  ==============================  ===========  =========  =========  ========  ========  ====  ==========  =================

Run 18 has no record of its own: it was a clean build of 208f103 started
beside run 17, which the kernel stopped twice in its detailed route when
the machine's memory ran out, and it is described in run 17's record.
Run 20 is the first with the SRAMs' setup and hold checks derated and
``scan_en`` timed in ``shift``. Its sign-off ends open on the size bar
alone (``runs/20_signoff_constraints.rst``). Run 21 repeated it from a
clean clone with the build hold-off check in the testbench and gave the
same figures (``runs/21_signoff_repeat.rst``). The pictures
``runs/routed.png`` and ``runs/routed_spares.png`` show the recovered block
of run 20; the records of runs 08 to 10, 17 and 19 name the same files,
which showed those runs' blocks when they were written.
