bank_cts_trial: first clock tree of the bank
============================================

We ran the bank's clock-tree stage once, on an RTL from before the MSHR file
and the sequencer were complete, to see what the tree and hold repair cost
before the design settled. The SRAM clock pins were taken off the tree before
clock_tree_synthesis and hung on copies of the nearest leaf buffers after it,
and the constraints were read again before repair, as the flow does now.

After repair the setup slack at SS was +1.4 ps. Hold repair inserted 1,700
buffers (the flow's log: "Inserted 1700 hold buffers"), 2.6% of the area and
5.0% of the cell area by the project's hold buffer check, against the limit of
10%.

Not checked: the tree was not routed, the RTL was not final, and the run was
not repeated on the current RTL. The figures only show that the tree and hold
repair fit the budget with room to spare.
