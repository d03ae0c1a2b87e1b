Run 014: ECO 1 trials
=====================

Four trials of the ECO stage (``eco/eco1/eco1.tcl``) on run 012's final database, each in a scratch folder,
before the stage was committed. The first three each decided one point of the stage.

Hold on the new nets without wire
---------------------------------

The first version timed the old nets from run 012's SPEF and the new nets from placement, by running
``estimate_parasitics -placement`` and reading the SPEF again. The repair then found one endpoint under its
13 ps margin, but the global-route report after it read:

::

                                   setup SS    hold FF
    all endpoints                      20.3      -13.8
    new and touched endpoints         609.9      -13.8

The worst path ran from ``u_cfg_cdc.dst_data[46]_reg`` through the inverter that drives the 16 side-table
flops, with 2.11 fF on the flop's output and 9.20 fF on the inverter's, which is pin load alone. Reading the
SPEF again had dropped the estimates of every net that it does not hold, so the new nets were timed without
wire, and each timing update could read them differently. The stage now routes the new and changed nets
globally, times every net on its global route, and repairs there, as the flow's own repair after global
routing does. The flow's hold margins (13 ps on register inputs) were derived for exactly that step. In the
second trial, so set up, the repair found five endpoints and added six hold buffers, and the new and
touched endpoints read +14.1 ps of hold on global routes.

The same trial kept the session busy for over ten minutes after the first repair, at a second hold
exception on the 40 scan inputs while the cut on every other endpoint stood. The stage now repairs all of
its endpoints in one call, at the register margin.

Cell and net of one name
------------------------

The third trial routed clean (router violations by pass 582, 109, 113, 27, 2, 2, 0) in 989 s. Its final
netlist could not be read by sign-off:

::

    ERROR: Cannot add cell `\eco1_core_sat_veto' because a signal with the same name was already created

The ECO's gates had the names of the nets they drive, which Verilog does not allow. The gates are now named
``eco1_u_*``. The trial's hold and setup on the new and touched endpoints were the same as in run 015.

Not checked
-----------

The trials were not signed off. The fourth trial, with the gates renamed, gave the database of run 015
exactly (same DEF and netlist), and its sign-off in a scratch clone passed every check but ``record``,
which had no row for ``csu_eco1`` yet.
