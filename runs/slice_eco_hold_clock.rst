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
