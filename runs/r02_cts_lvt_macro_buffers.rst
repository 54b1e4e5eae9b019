Macros on buffers of their own
==============================

With the LVT trunk and tree every tree could be landed on its aim by padding after its root.
The macro clock pins were still detached before the tree was built, and each was then given a buffer of its own, first beside the nearest leaf buffer of its clock and later at the macro pin, fed from a tree net chosen by its arrival.

The macros then arrived behind their registers, not ahead of them.
A long branch to the pin and the 25 fF load cost 40 to 60 ps in the macro buffer, and choosing an earlier tree net pulled the branch onto weak drivers such as the clock gate, which slowed the whole io_clk tree.

::

    Clock tree io_clk   1245 sinks, mean 408.7 ps, from 405.0 to 464.9 ps
    clkbuf_3_2__f__08045_/Y   54.96  403.06
    clock_macro_358370/Y      58.86  461.91 ^ u_tracker.u_payload_completion.u_macro/wclk

A run with the macro pins left connected showed that the tree builder keeps every macro pin on its register tree, with a leaf buffer of its own, balanced with the registers.
That replaced the detaching, as the next record shows.

.. list-table::
   :header-rows: 1

   * - io_clk at SS, macro pin minus register mean
     - Own macro buffers
     - Macros left on the tree
   * - Earliest macro
     - 0 ps
     - -1 ps
   * - Latest macro
     - +56 ps
     - +6 ps
