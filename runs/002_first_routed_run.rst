First routed run (run1)
=======================

The first clean ``make final`` with one lane, the fixed outline and flat Booth synthesis ran in 65
minutes on 8 threads (synthesis 1 min, floorplan 1, placement 14, clock tree 4.5, global route 7.5,
detailed route 29.6, fill and reports 6.5). Its results were kept as the variant ``run1`` and signed off
in full. It used the flow as it stood before commit d0f1187 added the ``test_mode`` buffer tree, the
SRAM output buffers, the 30% repair margins and the SRAM clock repeaters.

Synthesis choice
----------------

==================================================  ======  ==========
variant                                             cells   area um2
==================================================  ======  ==========
hierarchical, no Booth, ABC area script             61,971  874,454
flat, Booth, -noabc, ABC area script                60,912  877,932
flat, Booth, ABC speed script                       60,355  923,931
flat, Booth, -noabc, Yosys carry map (chosen)       55,992  848,355
==================================================  ======  ==========

Cells without ABC buffers, macros excluded. Setting ``SYNTH_OPERATIONS_ARGS`` displaces the flow's
Kogge-Stone carry map, and Yosys's own map saves about 5,000 cells. Placed side by side with the first
row, the chosen netlist had the better slow-corner WNS after global placement (-0.044 against -0.126
ns) and the better recurrence slack (+1.92 against +1.65 ns). On the final RTL it gives 55,946 cells.

Outline
-------

Cells at the floorplan, with scan flops and without ABC buffers, are 1,014,934 um2 and the ten macros
3,147,756 um2. At 56% they need a core of 7.43 mm2. A 1.25:1 die with 17.5 um margins gives a die of
3088.76 x 2469.32 um and a core of 3053.76 x 2434.32 um (6,362 sites by 644 rows). The lane row of
2,393.44 um and the west strip of 416.64 um leave a 243.7 um channel, and 1,181 um remain between the
two macro rows. Utilization is 56.0% at the floorplan, 56.7% placed and 58.4% final as sign-off counts it.

Stages
------

==========================  ==================  ==================  ==========  ============
stage                       setup WNS (TNS)     hold WNS            recurrence  2048x64 read
==========================  ==================  ==================  ==========  ============
global placement            clk -0.044 (-0.05)  ideal clocks        +1.92       -0.04
after resizing              clk +0.024 (0)      ideal clocks        +1.92       +1.02
clock tree, after repair    clk +0.074 (0)      clk +0.028          +1.68       +1.56
global route, after repair  +0.063 (0)          at the 0.03 margin
final, sign-off, slow       -2.94 (2 endp.)     +0.072
final, sign-off, fast       +3.91               -0.044 (11 endp.)
==========================  ==================  ==================  ==========  ============

aclk stayed above +1.8 ns at every stage. Global route had no overflow (Metal2 33%, Metal3 28.5%,
Metal4 10%, Metal5 6.6%) and detailed routing ended with 0 markers.

Read paths. Global placement left the 2048x64 read registers where the logic pulled them, and the read
paths missed by 0.115 ns after resizing. A hook before resizing moves the 356 read registers beside the
macros' data pins and gives their scan enable a net of its own, which brought the read paths to +1.02 ns.

SRAM clocks. The stock tree builder clocked the SRAMs with the registers. A hook before the tree detaches
the SRAM clock pins and one after it hangs them on the register tree, so that all ten lead the registers'
mean by 0.77 to 0.98 ns at the slow corner, inside the plan's 0.5 to 1.0 ns.

What the sign-off run found is in :doc:`003_first_signoff`.
