cells_route_6: cells added after synthesis in route_6
======================================================

``make cell-account`` was run on the layout of route_6, as commit 61d6838
builds it, with the instance power table of the sign-off run
``record_base_2`` (``ACCOUNT_SIGNOFF_POWER``). The method is that of
``cells_route_5``. The layout holds 203,587 standard cells against 124,391 in
the synthesis netlist. 122,740 of them are kept from synthesis and 80,847 are
added, which the account reconciles with the final stage's count.

.. code-block:: text

   class                                               cells   area um2  power mW   share  sign-off mW   share
   hold repair, elsewhere                              44999     2914.2      1.83    1.2%         1.82    0.7%
   placement repair, in global placement               18270     1323.2     11.38    7.4%        10.93    4.4%
   port buffers, outputs                                3245      287.6      3.54    2.3%         3.50    1.4%
   clock tree buffers, clk                              3239      712.6     13.42    8.8%        13.06    5.3%
   port buffers, inputs                                 3204      311.8      2.40    1.6%         2.36    1.0%
   hold repair, macro inputs                            2856      204.6      0.92    0.6%         0.91    0.4%
   setup repair, clock tree stage                       2485      199.1      1.52    1.0%         1.46    0.6%
   placement repair, repair_design                      1364      117.1      1.62    1.1%         1.56    0.6%
   setup repair, routing stage                           954       93.4      0.16    0.1%         0.16    0.1%
   design repair, routing stage                          129       10.4      0.22    0.1%         0.21    0.1%
   clock tree buffers, macros                             52       12.8      0.79    0.5%         0.80    0.3%
   tie cells                                              31        1.4      0.00    0.0%         0.00    0.0%
   clock tree buffers, cfg_clk                            18        4.3      0.02    0.0%         0.02    0.0%
   scan lockup latches                                     1        0.2      0.00    0.0%         0.00    0.0%
   added after synthesis                               80847     6192.8     37.83   24.7%        36.77   14.9%
   sign-off power: 151.2 mW by instance and 96.0 mW added to the macros by the limits, 247.2 mW in all

Against ``cells_route_5``, the layout has 2,207 fewer added cells. Hold cells
went from 51,146 to 47,855, and those at macro inputs from 5,723 to 2,856:
the macros are now clocked 57.3 to 69.8 ps ahead of the register mean at SS
(63.4 ps on average), where they were 44.5 to 55.4 ps ahead, and 2,845 of the
6,360 macro input pins sit behind a hold cell, where 5,322 did. At FF they are
31.7 to 40.0 ps ahead.

.. code-block:: text

   hold cells, timed at SS and FF on the extracted layout: 47855
     scan input, from registers: 34218
     register data, from input ports: 6090
     macro input, from registers: 2856
     register data, from registers: 2002
   at scan inputs: 34382, of them 33802 between flops under different clock gates
   scan chain links between flops under different clock gates: 30293 of 49742
     of the 21563 short without the chain, 913 are shorter at SS and 20650 at FF

Most hold cells still sit on scan links between flops under different clock
gates, since the chains are stitched by place and not by clock gate. As in
``cells_route_5``, the final timing with each chain taken away alone leaves
21,563 of their ends short of hold, so about 26,300 hold cells may not be
needed by that timing (946 of them were not timed). Power is an
estimate, with the limits' 4 mW added to each macro, and the same caveats as
in ``cells_route_5`` apply. No remedy was tried.
