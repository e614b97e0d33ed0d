cts-2: the scan reorder moved functional loads
==============================================

Sign-off of route-3 found its final netlist not equivalent to the synthesized
one. This run repeated route-3's clock-tree stage from its placed database
(three threads, hooks of a3252ac) with a check after every step of
``flow/cts_post.tcl``. The check traced every input pin, other than scan and
clock pins, back through buffers and inverters to its driving cell, and
compared that with the placed database. The run reproduced route-3 exactly
(17,439 scan inputs moved, 4,152 hold buffers).

================================ =====================================
Step of the tree stage           functional pins changed
================================ =====================================
tree builder, SRAM clock hookup  0
scan reorder                     13
SDC, setup and hold repair,      0
detailed placement
================================ =====================================

To find a chain's exit, ``flow/scan_reorder.tcl`` walked back from
``scan_out[i]`` through buffers to the old last flop and reconnected the
input of the buffer nearest that flop to the new last flop. Placement's
repair had put buffers on three scan-out paths that also drive functional
loads of the last flop (chains 11, 20 and 30), so those loads moved to other
registers. In chain 30, buffer ``load_slew16112`` repeats packer 2's
``ring_write_beat[4]`` to its ring address logic and to the port path, and
its input went to ``g_prefetch[1].data[62]``. The 13 pins feed 17 registers
and ring 2's ``addr_in[5]``, which sign-off reported (73 registers in its own
count, which was not reconciled with the 17 here).

The exit pin is now the input of the last buffer that feeds the port alone.
With the fix the same stage changes 0 functional pins; its leaf order, hold
buffers and slack are unchanged, and all 72 chains still trace from port to
port. The branch of the reorder that deletes buffers feeding only a moved
scan input did not run on this block, so it is untested here.

Not run: global and detailed routing and sign-off with the fix. Route-3's
GDS keeps the fault.
