Power grid and tap memory orientation
=====================================

The first floorplans were built on an early stand-in netlist with the block's ports and
memories, while the RTL was written. They decided two things about the grid
and one about the tap memories.

Core Metal5 straps
------------------

With Metal5 straps in the core grid, laid east-west like the Metal1 rails,
the grid generator could not reach every rail from TopMetal1 and stopped::

    [WARNING PDN-0178] Remaining channel (10.0800, 249.2600) - (1896.9600, 264.8200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Near each Metal5 strap the via stacks from the rails to TopMetal1 were left
out, and moving the straps midway between two rails did not help. Parallel
straps cannot join the rails anyway, so the core grid is now Metal1 rails and
TopMetal1 straps. Metal5 straps stay over every memory, where they cross the
supply pins.

Turned tap memories
-------------------

The tap memories stand turned, and their VDD!, VDDARRAY! and VSS! bars on
Metal4 then lie east-west, the way Metal5 runs. A macro grid of its own
TopMetal1 straps over them was cut off from the core grid (PSM-0069, four
parts with 8 block pins). Each Metal5 strap is now laid on top of one bar
along its whole length, at the bars' pitch of 17.68 um read from the LEF,
and the core's TopMetal1 straps cross these straps. ``check_power_grid``
then found all shapes of VDD and VSS connected.

The plan's drawing gives the west column R270 and the east column R90. Both
memories have their pins on the bottom edge, and R90 turns that edge east,
R270 west, so that drawing faces both columns away from the tap channel.
The west column takes R90 and the east column R270, and the floorplan check
confirms that the pins face the channel.

============================  =================  ================
Grid                          PDN result         connectivity
============================  =================  ================
core Metal5 straps            PDN-0179, stopped  not built
core TopMetal1, taps own TM1  built              PSM-0069, 4 parts
Metal5 on the tap bars        built              connected
============================  =================  ================

Static IR drop was not run at this stage.
