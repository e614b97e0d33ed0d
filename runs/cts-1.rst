cts-1: a clock buffer for each SRAM
===================================

This run repeated the clock-tree stage of route-3 from its placed database
(RTL 90113bc, flow of a3252ac) on three threads, once with the flow's hooks
unchanged and once with a new ``flow/cts_post.tcl``. Only the tree stage was
run. The baseline reproduced route-3's tree stage exactly (7,490 hold
endpoints, first repair line -115.0 ps, 4,152 hold buffers).

Before, each SRAM clock pin was hung on the leaf net of the nearest ungated
register. At the fast corner those leaves arrive at about 300 ps, while the
gated registers that drive the ring's write data and address get their clock
at 230 to 240 ps. The SRAM clock came 20 to 85 ps after its registers, so
every write-data bit needed hold cells, up to 141 of them chained in front of
ring 6's inputs.

Now each SRAM gets a BUFx4f of its own, 2 um outside the macro edge that
carries its clock pin. The buffer hangs on the ungated tree net within 55 um
whose arrival plus the buffer comes nearest the mean clock arrival of the
registers that write and read that SRAM. Each pick is timed again with
placement parasitics, up to four times. A late miss counts three times an
early one, because setup at the SRAM pins has more than 100 ps to spare while
a late clock costs hold on every data bit.

============================================== ================ ================
Item (fast corner unless stated)               leaf of nearest  own buffer
                                               register
============================================== ================ ================
SRAM clock, late arrival, ring 6 (target 281)  354.7 ps         281.2 ps
SRAM clock against its registers, all nine     +20 to +85 ps    -9 to +2 ps
hold before repair, WNS / TNS                  -115.0 / -70,928 -72.5 / -41,906
hold cells named hold* after repair            9,731            8,231
area added by hold repair                      3.8%             3.2%
setup after the tree's repair, slow            +1.1 ps          +1.5 ps
hold after the tree's repair                   +7.0 ps          +9.7 ps
clock skew, own script, clk_core slow (125)    135.8 ps, fails  124.2 ps, passes
clock skew, own script, clk_core fast          106.1 ps         103.6 ps
============================================== ================ ================

The repair's own count of hold buffers rose from 4,152 to 4,725 while the
cells and area fell; the worst hold endpoint is now a scan input
(``u_request_intake.request_count[31]/SI``), so what is left is mostly shift
hold. With a search radius of 40 um, ring 1 found no net near its target and
came 39 ps early, which broke the skew limit (148.2 ps); 55 um fixed it.

Not run: global and detailed routing with these buffers, sign-off, and the
scan simulation. The skew pass has 0.8 ps of margin. Route-3 itself was built
with the old hook, and its tree fails the own skew limit at 135.8 ps.
