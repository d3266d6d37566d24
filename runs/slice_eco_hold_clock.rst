Slice ECO stage: hold repaired by the capture clock's leaf buffers
==================================================================

Cause
-----

Sign-off of slice route 6 with the ECO stage's swaps (``runs/slice_eco_setup.rst``,
and the third release run) left one hold miss at FF, in both modes::

    in_data[542] (in)                              0.3814   input external delay at the mean
    input494/Y (HB4xp67_ASAP7_75t_R)               0.4429
    in_data_q[542]$_DFF_P_/D                       0.4487   data arrival
    clkbuf_5_29__f_clock_trunk_4_8_1_net_regs/Y    0.4390   capture clock, 59.6 ps after the
    in_data_q[542]$_DFF_P_/CLK                     0.4400   reference register
    slack                                         -0.0003

The port buffer is already RVT, the slowest flavour that the data path
swaps have, and the register's leaf is among the latest of the port
registers' tree (three fanout buffers below the trunk).

Change
------

After its data path swaps, the ECO stage (``flow/slice/eco.tcl``) swaps
the leaf clock buffer of a register that still misses its 6 ps hold target
towards a faster flavour, so that the register is clocked earlier. The
swap keeps the cell's pin shapes, so no wire moves. It is kept only where
the endpoint gains, setup into the leaf's registers stays at 10 ps or more
(or no worse than before), and hold of the paths that those registers
launch stays at 6 ps or more (or no worse). A leaf that clocks a register
that the port budgets count from in the session is left alone.

Run
---

The stage rerun by hand on slice route 6's routed database (four threads,
``/var/cache`` build folder, at the commit that adds the change), then the
names stage, then a sign-off run with ``--only slack,clocks,electrical,parasitics,corners``
on that database (a configuration copy that differs from
``signoff/cdeq_slice.toml`` only in the database path):

- the same 945 setup swaps and 266 hold swaps as before, then 36 leaf
  swaps (``BUFx16f_ASAP7_75t_L`` to ``_SL``, 6 to 17 registers each), each
  gaining 1.1 to 1.4 ps in the stage's own timing;
- ``in_data_q[542]``: -1.0 to +0.4 ps in the stage's timing; sign-off
  hold at FF -0.28 ps to +0.69 ps, in func and shift (worst now
  ``in_data_q[542]``, then ``in_data_q[579]`` +0.77 ps and
  ``in_data_q[516]`` +0.88 ps);
- setup at SS unchanged at -42.1 ps, on 103 endpoints instead of 121
  (window paths launched by the earlier registers gain);
- clocks pass (16 of 16), port skew 37.0 ps (was 37.4) against 44.45 ps;
  slew unchanged (809 pins at SS in func).

The hold rows leave ``signoff/pending`` with this change: the slack check
read nothing under them (``nothing fails under the pending row``). The
margin is thin (0.7 ps); flat timing reads hold inside the slice 4 to 6 ps
worse than sign-off alone, so the flat timing run of the next release run
is the one to watch. The DRC deck and LVS were not run on this database;
the swaps change only cell flavours.

Flat timing
-----------

``scripts/flat_timing.sh`` on this sign-off run's netlist and parasitics
with tile route 4's (one job at a time): five of six runs pass, hold at FF
+6.2 ps (unchanged) and at SS +18.5 ps; func setup at SS fails by
-172.5 ps (third release run, before the setup swaps: -255.0 ps). The worst
path is a configuration path::

    u_config.active_coef[91]/CLK (SLVT)                 685.7   launch clock
    u_config.active_coef[91]/QN, _4915_ (INVx11)        800.9
    config_repeater78961 .. 78958 (BUFx12f, SLVT)      1269.4   four spans
    g_lane[14].u_tile/hold1941/Y (HB4xp67, RVT)        1601.5   last wire and the tile's hold cell: 332.1 ps
    g_lane[14].u_tile/input91/Y (BUFx2)                1638.9
    g_lane[14].u_tile/act_coef_q[91]/D                 1639.9
    capture clock at act_coef_q[91]/CLK                1509.1   (620.1 ps after its edge)
    slack                                              -172.5

Three causes add up where the slice's sign-off, on the tile's Liberty view,
reads -42.1 ps: the tile's HB4 hold cell behind the pin, whose delay the
view gives at a sharp slew (at SS it rises from 132 to 223 ps between 40
and 320 ps of input slew), the 358 ps slew that the last span gives the
pin, and the active bank's clock, 65.6 ps later than the tile's capturing
register (three levels of the split first level of its local tree).

A routed repair that held every net into a tile pin to 200 ps of slew
(``flow/slice/eco_route.tcl``, tried in its dry mode) needed 3,481 more
buffers (7,415 at 200 ps on every net), which would take the slice's own
cells past its 24,000 limit for perhaps 30 to 45 ps at the HB4 cells; it
was not kept.
