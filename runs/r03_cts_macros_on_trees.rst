Macros on the register trees
============================

The macro clock pins stay connected while the tree is built, and the tree builder gives each one a leaf buffer of its own on the tree of its clock.
After the tree, each such leaf buffer is fed from the net one level up and sized so that the macro is clocked about 15 ps ahead of the registers of its tree.
A macro whose lead stays more than 3 ps from that aim at every size goes back to its own level.
The register means are measured again after the move, because the new branches load the upper nets.

::

    Macro clocks: 38 pins, 28 fed one level up
    Clock tree cfg_clk             51 sinks, mean 405.8 ps, from 405.6 to 406.1 ps
    Clock tree io_clk            1245 sinks, mean 405.0 ps, from 359.0 to 418.3 ps
    Clock tree ring_clk_crossing 3860 sinks, mean 354.0 ps, from 336.8 to 357.2 ps
    Clock tree ring_clk_local    1708 sinks, mean 321.9 ps, from 283.2 to 327.2 ps

The first sizing took its aim from the register means before the move, and the ring_clk local macros ended about 39 ps ahead.
Measuring again after the move, and sizing twice, brought most macros 5 to 20 ps ahead and the rest level with their registers.
No macro input missed hold before repair in either case, so the lead serves setup out of the read ports more than hold.
