Load-store unit
===============

The load-store unit (top module ``lsu``, RTL in ``rtl/lsu/``) is the second test block of chinook. It takes loads and stores in program order from one issue port on ``core_clk``, answers loads out of order on a load port on the same clock, and reads and writes memory through a line port on ``mem_clk``, which is asynchronous to ``core_clk``. A load takes its bytes from the youngest older store that overlaps it, if that store covers it, and otherwise from a line that the data buffer already holds or a line read from memory. Stores are written to memory one at a time in program order. Store data is kept in one ``fakeram7_128x64`` SRAM and returned lines in four more, so the block has five SRAMs. Requests and responses cross between the clocks through two Gray-coded asynchronous FIFOs of four entries, built as in the vector unit.

Addresses are byte addresses and the block is little-endian. A word is 8 bytes and a line 32 bytes (4 words). T\ :sub:`core` and T\ :sub:`mem` are the periods of ``core_clk`` and ``mem_clk``. Byte k of a word is bits 8k+7 to 8k, and byte k of a line is bits 8k+7 to 8k of ``mrsp_data``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Clock of the issue and load ports, the queues and all five SRAMs
   * - ``mem_clk``
     - in
     - 1
     - Clock of the memory port, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``mem_rst_n``
     - in
     - 1, 1
     - Resets, active low, asserted asynchronously. Hold a reset input low across at least two rising edges of each clock. Either one resets both domains (see Resets). ``mem_rst_n`` must be asserted at power-up.
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - 1, 1
     - Issue handshake on ``core_clk``. A request is accepted on a rising edge where both are high. The source may lower ``iss_valid``, or change the other fields, before the transfer.
   * - ``iss_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``iss_base``, ``iss_offset``
     - in
     - 32, 12
     - Base address and signed offset
   * - ``iss_size``
     - in
     - 2
     - Access of 2\ :sup:`iss_size` bytes (0 to 3 give 1, 2, 4 and 8 bytes)
   * - ``iss_data``
     - in
     - 64
     - Store data, right-aligned. Bits above the size are ignored, and so is the field for a load.
   * - ``iss_tag``
     - in
     - 4
     - Tag of a load, returned with its data. Ignored for a store.
   * - ``ld_valid``, ``ld_ready``, ``ld_tag``, ``ld_data``
     - out, in, out, out
     - 1, 1, 4, 64
     - Load answers on ``core_clk``, each the load's tag and its bytes, right-aligned and zero-extended. An answer is taken on a rising edge where both ``ld_valid`` and ``ld_ready`` are high. ``ld_tag`` and ``ld_data`` hold while ``ld_valid`` is high and ``ld_ready`` low, and are undefined while ``ld_valid`` is low. ``ld_valid`` can fall without a handshake at a reset (see Resets).
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - 1, 1
     - Memory request handshake on ``mem_clk``. The request fields hold while ``mreq_valid`` is high and ``mreq_ready`` low, and are undefined while ``mreq_valid`` is low. ``mreq_valid`` can fall without a handshake at a reset (see Resets).
   * - ``mreq_write``, ``mreq_addr``
     - out
     - 1, 32
     - 1 for a write of one word, 0 for a read of one line. ``mreq_addr`` is a byte address with bits 2:0 zero for a write and bits 4:0 zero for a read.
   * - ``mreq_wdata``, ``mreq_wmask``
     - out
     - 64, 8
     - Write data with each byte at its place in the word, and its byte enables (bit k enables byte k). Bytes outside the mask are zero. Both are undefined for a read.
   * - ``mrsp_valid``, ``mrsp_ready``, ``mrsp_data``
     - in, out, in
     - 1, 1, 256
     - Memory response on ``mem_clk``, one line for each read in the order of the reads. A line is taken on a rising edge where both ``mrsp_valid`` and ``mrsp_ready`` are high. The memory may lower ``mrsp_valid``, or change ``mrsp_data``, before the transfer.

Every output is driven directly by a flop clocked by its port's clock (the port registers of Resets).

The block does not look at a load's tag. If you need to tell answers apart, keep each tag unique among the loads not yet answered.

The memory must apply requests in the order it accepts them, return one line for each read in the order of the reads, and, while ``mem_rst_n`` is low, drop the reads it has accepted and not answered and offer no line. It must also allow ``mreq_valid`` to fall without a handshake. What it does with its contents on a reset is its own affair.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Parameter
     - Default
     - Function
   * - ``LQ_DEPTH``
     - 16
     - Load-queue entries, a power of two from 2 up
   * - ``SQ_DEPTH``
     - 16
     - Store-queue entries, a power of two from 2 to 128 (one store-data SRAM word each)
   * - ``LB_DEPTH``
     - 8
     - Data-buffer slots, a power of two from 2 to 128 (one word of each data-buffer SRAM each)
   * - ``ADDR_W``, ``DATA_W``
     - 32, 64
     - Address and word widths, fixed by the ports and the SRAM width

Units
-----

Address generation
~~~~~~~~~~~~~~~~~~

An accepted request waits in the issue register. A skid register holds one more request behind it, so that ``iss_ready`` can come from a flop and still accept a request every cycle. An accepted request goes into the issue register when the skid register is empty and the issue register is empty or its request leaves at that edge, and otherwise into the skid register. The skid register's request moves up at the edge at which the issue register empties. The address of a request is ``iss_base`` plus ``iss_offset`` sign-extended to 32 bits, modulo 2\ :sup:`32`. The access is then aligned naturally by clearing the low log2(size) bits of the sum, so a 4-byte access at 0x1006 goes to 0x1004. The low bits are ignored and are not an error. An aligned access never crosses a word, so each access lies in one word, named by address bits 31:3 (the word address). Bits 2:0 are the byte offset, and the byte mask has one bit set for each byte of the access from the offset up (a 2-byte access at offset 6 has mask 0xC0). A store's data is shifted left by eight times its offset, with zeros in the other bytes. That word is what the store-data SRAM holds and what ``mreq_wdata`` carries.

Two accesses overlap when their word addresses are equal and their masks share a bit. A store covers a load when their word addresses are equal and the load's mask has no bit outside the store's.

The request leaves the issue register for its queue at the end of a cycle in which that queue has a free entry and, for a store, the store-data SRAM takes the store's write (see SRAMs and port schedule). All of the entry's fields are written at that edge.

Address generation takes no cycle of its own. The sum, the alignment, the mask and the shifted data are formed from the port's fields as a request is accepted, and the issue and skid registers hold the results. A request in the issue register therefore has its word address and mask from the start of every cycle it spends there, and it can be compared with the store queue and enter its queue in the first of those cycles.

Load queue
~~~~~~~~~~

The load queue holds ``LQ_DEPTH`` loads in program order in a circular buffer. Each entry holds the word address, mask, size, tag and state, the store mark (the store queue's tail pointer, with its wrap bit, when the load entered), and the index of its deciding store or of its data-buffer slot.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Meaning
     - Leaves for
   * - forward
     - Its deciding store covers it
     - reading when its forwarding read starts, or lookup if the store commits first
   * - wait
     - Its deciding store covers only part of it
     - lookup when the store commits
   * - lookup
     - It has no deciding store
     - joined when it finds or takes a slot of its line
   * - joined
     - It names a slot of its line
     - reading when its data-buffer read starts
   * - reading
     - Its read is in flight
     - complete at the next edge
   * - complete
     - Its answer is in the answer queue
     - free, in program order, one entry a cycle

One load read starts in each cycle at most, either a forwarding read or a data-buffer read. It goes to the oldest load that can read in that cycle, and only while the answers held in the answer queue and the read still in flight are fewer than three. A load in forward can read when the store-data SRAM has no drain read that cycle. A joined load can read when its slot is neither fetching nor merging and the data-buffer SRAMs have no merge or fill that cycle. The read data arrives the next cycle, where the load's bytes are shifted down by its offset and zero-extended, and they enter the answer queue with the tag at the end of that cycle. The load is then complete, and nothing can change what it returns. Slots and the drain therefore wait for loads to be complete, not for their answers to be taken at the port.

Store queue and drain
~~~~~~~~~~~~~~~~~~~~~

The store queue holds ``SQ_DEPTH`` stores in program order in a circular buffer. Each entry holds the word address and the mask in registers, and the shifted data is in the store-data SRAM at the word with the entry's index. The address, mask and data of a store are written at one edge.

The drain reads the word of the oldest store into the drain register. The read takes one cycle and the register is loaded at the end of the next. A drain read starts only while the drain register is empty and no drain read is in flight, or in the cycle of a commit, whose edge empties the register. A second drain read is therefore never in flight, and the drain register holds the word of the store at the head or nothing. The drain then commits that store in the first cycle in which all of these hold:

1. No load that is not complete has a store mark equal to the store queue's head, so every older load is complete.
2. No slot of the store's line is fetching.
3. The request FIFO has room.
4. The merge unit is free, if a slot of the store's line is in use.

The conditions are judged on the registers as they stand at the start of the cycle, and whatever changes at the edge that ends it counts from the next cycle. A load whose read data arrives in a cycle is complete only at that cycle's edge, so a younger store that waits for it can commit in the following cycle at the earliest. The same holds for a fill of the store's line and for the merge write that frees the merge unit.

At the commit edge the write is pushed into the request FIFO and the store's entry is freed. Each load that names the store, and whose forwarding read has not started by that cycle, goes to lookup. If a slot of the line is in use, its merging bit is set and the merge of the store's bytes into it starts. A store takes part in the forwarding comparison until it commits, also while its word waits in the drain register. The read of the next store may start in the cycle of a commit, so the drain commits at most one store every second core cycle.

Condition 1 is exact because no store younger than an incomplete load ever commits. A load's store mark therefore lies between the store queue's head and tail for as long as the load is incomplete, and the load is older than the head store exactly when its mark equals the head.

Forwarding
~~~~~~~~~~

A load compares its word address and mask with every store-queue entry in the cycle it leaves the issue register. The stores then in the queue are all older than the load, and all older stores not yet committed are in it. The deciding store is the youngest of them that overlaps the load. The load enters in state forward if that store covers it, in state wait if the store covers only part of it, and in state lookup if there is no deciding store. If the deciding store commits at that same edge, the load enters in lookup.

A load's deciding store is fixed when it enters. Younger stores never count, and the older ones commit oldest first, so the deciding store stays the youngest overlapping older store until it commits. By then all older stores have committed, so the load is left with no deciding store and reads the data buffer or memory, which already hold the store's bytes.

In this block no store is ever without an address. The architecture's rule names a store whose address is not known yet, but here the address comes with the request, the store's address, mask and data are written into its entry at one edge, and a younger load leaves the issue register no earlier than the next cycle. The store queue therefore keeps no address-valid bit, and the models check that no load ever meets a store without one.

Data buffer
~~~~~~~~~~~

The data buffer has ``LB_DEPTH`` slots. Each holds a line address, a fetching bit and a merging bit, and its four words sit in the four data-buffer SRAMs, word w in SRAM w at the slot's index. A slot is in use while it is fetching, while a merge into it is pending, or while a joined or reading load names it. Otherwise it is free. At most one slot in use holds a given line. A free slot keeps its words, but no load reads them again.

Each cycle the oldest load in lookup is looked up. If a slot in use holds its line, the load joins it. Otherwise it takes the free slot with the lowest index, sets its fetching bit and pushes a read of the line into the request FIFO, provided that a slot is free, the request FIFO has room and no store commits in that cycle. If not, it stays in lookup and tries again. Looking up one load a cycle keeps two loads from taking two slots for one line. The lookup reads the slots as they stand at the start of the cycle, so a slot whose last load completes at an edge can be taken from the next cycle on.

A fill-order queue of ``LB_DEPTH`` slot indices records the order of the reads. A fill writes the line at the head of the response FIFO into the slot at the head of the fill-order queue, all four words in one cycle, and clears the slot's fetching bit. A joined load reads its word once its slot is neither fetching nor merging.

A committed store whose line has a slot in use merges its bytes into that slot. The slot is not fetching (condition 2), so it already holds the line. The SRAMs have no write mask, so the merge reads the word in one cycle and writes it back with the store's bytes replaced in the next. The merge unit takes the store's shifted word, mask, slot and word index into registers of its own at the commit edge, because the drain register may hold the next store's word by the end of the following cycle, before the merge write. The merge unit does one merge at a time, and the slot's merging bit keeps its loads from reading until the write is done. With these rules a slot in use that is neither fetching nor merging always holds its line as it will be once memory has applied every write pushed so far.

Memory port
~~~~~~~~~~~

Reads and writes enter the one request FIFO in the order in which they are pushed, one a cycle, and a commit goes ahead of a read in the same cycle. The memory applies them in that order, so no read passes an older write to its line and no write passes an older read. Each entry holds the write flag, address bits 31:3, the data and the mask.

The memory port's outputs come from registers on ``mem_clk``. The head request register holds the request offered to the memory, and ``mreq_valid`` is its valid bit. It takes the request FIFO's head at an edge at which the FIFO holds a request, the register is empty or its request is taken, both domains are out of reset as the memory side sees them, and the drop count is zero. ``mrsp_ready`` is a register that is set at an edge when both domains are out of reset, as the memory side sees them, and either the drop count is non-zero after that edge or the response FIFO has a free entry after that edge by its synchronized read pointer, and cleared otherwise. Outside a reset it is therefore low only while the response FIFO is full, and for at most 4 T\ :sub:`core` + 3 T\ :sub:`mem` at a time (5 T\ :sub:`core` + 4 T\ :sub:`mem` in silicon). The core side sees the oldest line two core edges after it is written and fills it on the third or, behind a merge write, the fourth. The memory side sees the freed entry two ``mem_clk`` edges later and sets ``mrsp_ready`` on the third. Outside a reset, lines taken while the drop count is zero enter the response FIFO, and the others are dropped.

The memory side keeps two counts. The owed count is the number of reads that the memory has accepted and not answered. It counts the handshakes of the port registers themselves, a read when ``mreq_valid`` and ``mreq_ready`` are high at an edge with ``mreq_write`` low, and a line when ``mrsp_valid`` and ``mrsp_ready`` are high, so it sees exactly the transfers that the memory sees. It is reset by ``mem_rst_n`` alone, through the reset synchronizer that also clears the memory port's registers, because the memory drops what it owes on that reset and on no other. At every edge while the memory domain is in reset, the drop count is loaded with the owed count as that edge leaves it, so the transfers at the edges of a reset window are included. After the reset, that many lines are taken and dropped before any line enters the response FIFO, because they answer reads from before the reset, and the head request register takes no request until the drop count is zero. Reads from before and after a reset are therefore not owed at once, and since each read after a reset holds a slot, neither count exceeds ``LB_DEPTH``.

Ordering
--------

Every case in which requests meet on one word or line is listed below in program order, with S for a store and L for a load. Stores to other bytes of the same word or line do not change any outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - S, then L, S covers L
     - L returns S's bytes. It takes them from the store-data SRAM if its forwarding read starts no later than S's commit cycle, and otherwise from the data buffer or memory, which then hold them.
   * - S, then L, S covers part of L
     - L waits until S commits, then reads the data buffer or memory. It returns S's bytes over the bytes that memory holds after every older store.
   * - S with no address yet, then L
     - Cannot occur (see Forwarding).
   * - S0 covers L, younger S1 covers part of L (row L1)
     - S1 decides, so L waits for S1's commit and returns S1's bytes over S0's.
   * - S0 covers part of L, younger S1 covers L
     - L forwards S1's bytes.
   * - L, then S to its bytes
     - L returns the bytes from before S. S commits only after L is complete.
   * - S0, then L, then S1, all on L's bytes
     - L returns S0's bytes. S1 commits after L is complete.
   * - S0, then S1, to one word
     - They commit in program order, the memory writes them in that order, and the word ends with S1's bytes over S0's. A held slot of the line takes both merges in the same order, one at a time.
   * - L0, then L1, on one line, no deciding store
     - L1 joins L0's slot while it is in use and both read the same line. Once the slot is free, L1 takes a slot and sends a new read, which follows every write pushed before it.
   * - L with no deciding store whose line is on its way
     - L joins the fetching slot and reads after the fill. A store to that line does not commit until the fill, then merges if the slot is still in use.
   * - L0 holds line A, S0 writes part of A, L1 overlaps S0 in part (row L2)
     - L0 returns A from before S0. L1 returns S0's bytes over A (worked below).
   * - S commits while a younger L reads its bytes
     - L returns S's bytes. A forwarding read started by the commit cycle reads the store-data SRAM word, which is not written again until a new store takes the entry. Otherwise L goes to lookup and joins a slot that waits for the merge, or reads memory behind S's write.
   * - L enters the load queue at the edge its deciding store commits
     - L enters in lookup, as if the store had already committed.
   * - S commits and L takes a slot for S's line in the same cycle
     - The commit takes the push and L retries, so L's read follows S's write.
   * - Write, then read, of one line in the request FIFO
     - The memory applies the write first, so the line holds the written bytes.
   * - Read, then write, of one line in the request FIFO
     - Cannot occur, because a store does not commit while a slot of its line is fetching.
   * - A store and a load to different words of one line
     - They do not overlap, so they do not order each other. A merge into the line's slot only delays that slot's reads.

Row L1 of the design review gives S0 writing bytes 0 to 3 of word A with a, the younger S1 writing bytes 0 and 1 with b, and L loading bytes 0 to 3. Both stores overlap L and S1 is the younger, so S1 decides. S1 does not cover bytes 2 and 3, so L waits. S0 commits, then S1, and L goes to lookup with no deciding store. Its line then holds b,b,a,a, either in a slot in use after both merges or in memory, where L's read follows both writes. L returns b,b,a,a. A load of bytes 0 and 1 forwards b from S1, and a load of bytes 2 and 3 forwards a from S0, because S1 does not overlap it. The case in which S1 has no address yet cannot arise.

Row L2 gives L0 missing on line A into slot X, the line returning to X, S0 writing part of A, and L1 overlapping S0 in part and waiting. S0 cannot commit until L0 is complete, so L0 returns A as it was before S0. When S0 commits, either another load still names X, so S0's bytes are merged into X before any load reads X again, or X is free, and a new read of A will follow S0's write. L1 goes to lookup at the commit. It then either joins X and reads after the merge, or takes a slot and sends that read, and in both cases it returns S0's bytes over A.

SRAMs and port schedule
-----------------------

Every SRAM is a ``fakeram7_128x64``: 128 words of 64 bits, one read-write port (pins ``clk``, ``ce_in``, ``we_in``, ``addr_in[6:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``), read data on ``rd_out`` the cycle after the address, and no write mask. Store data needs one word per store-queue entry, so one macro holds up to 128 stores. A fill must write a whole line in one cycle, so that a fill waits at most one cycle. One data-buffer macro with four words per slot would hold its port for four cycles per fill. The platform offers two ways to write a line at once: four ``fakeram7_128x64``, each holding one word of each slot (up to 128 slots), or one ``fakeram7_64x256`` holding a line per word (up to 64 slots). The four macros are chosen because they take less area (4 x 16.72 um x 21.60 um = 1,444.6 um\ :sup:`2` against 33.25 um x 46.80 um = 1,556.1 um\ :sup:`2`, from the platform's LEF), keep one macro type in the block and allow deeper buffers, and five macros in all lie within the four to six that the architecture plans. Most of their words are unused (16 and 8 of 128 with the defaults), because the one port and the width set the count, not the depth.

Each SRAM group does one access a cycle, given by the first line of its list that has work. Read data is used only in the cycle after the read, so nothing depends on what ``rd_out`` does after a write or an idle cycle.

Store-data SRAM:

1. Drain read of the oldest store not yet read, when the drain register is empty and no drain read is in flight, or when a commit empties the register that cycle
2. Forwarding read of the deciding store of the load chosen to read that cycle
3. Issue write of the store in the issue register, at its new entry's index

Data-buffer SRAMs, taken as one port:

1. Merge write, one macro, in the cycle after the merge read
2. Fill, all four macros
3. Merge read, one macro
4. Load read, one macro, for the load chosen to read that cycle

A merge write goes ahead of a fill, which refines the order fills, merges, loads. The merged word is formed from ``rd_out`` in the cycle after the read, so no register holds the old word, and a fill waits at most one cycle. A merge therefore takes two data-buffer cycles and may wait behind fills before its read. The loads of its slot wait for it, and so does the next drain that needs a merge.

Drain reads come first, so a stream of forwarding loads never holds back the drain. The issue write comes last, and a store waits for it in the issue register. The wait ends because no request behind the store enters a queue while it lasts, each load already queued makes one forwarding read at most, and the drain reads each store once. Once the store queue has a free entry, at most LQ_DEPTH + SQ_DEPTH - 1 cycles (31 with the defaults) have a drain or forwarding read before the write, so the store leaves the issue register within LQ_DEPTH + SQ_DEPTH cycles. Row L3 of the design review gives three accesses in one cycle. A load does not forward from a store in the cycle that store is written, so here the three are the drain's read of S0, a load's forwarding read of S1 and the write of S2 from the issue register. The drain read takes the cycle, the forwarding read follows in the next, and S2 is written in the first cycle with neither a drain read nor a forwarding read. It waits in the issue register until then.

Note that the drain read of the next store also comes first in a commit cycle. A load that forwards from the committing store therefore starts its read in that cycle only if no younger store is queued. Otherwise it goes to lookup at the commit edge and reads the line behind the store's write. The pipeline model holds this schedule, and its runs reach an issue write waiting for the store-data SRAM, a drain read holding back a forwarding read, and a forwarding read in its store's commit cycle.

Clocks
------

``core_clk`` clocks the issue and skid registers, both queues, the forwarding comparison, the data buffer's control, the answer and fill-order queues, all five SRAMs, the write side of the request FIFO and the read side of the response FIFO. ``mem_clk`` clocks the read side of the request FIFO, the head request register, ``mrsp_ready``, the write side of the response FIFO and the two counts of the memory side. Neither clock is divided or muxed, so the block has one mode (func) and three scenes.

The periods are set by calibration runs of the stock flow, so that its routed result misses setup at SS by 5 to 10% of each period. The runs and their arithmetic are recorded in ``runs/lsu/calibration.md``. The constraints are arranged as the vector unit's. The issue and load ports are timed against ``core_clk`` and the memory port against ``mem_clk``, whose outputs leave ``mem_clk`` flops only. Every crossing is listed below. Each path between the clocks is bounded by the faster period with its hold check dropped, and so is each path from a reset input.

.. list-table::
   :header-rows: 1
   :widths: 24 26 24 26

   * - Crossing
     - From
     - To
     - Scheme
   * - Request FIFO entries
     - entry flops on ``core_clk``
     - head request register on ``mem_clk``
     - read only under the synchronized write pointer
   * - Response FIFO entries
     - entry flops on ``mem_clk``
     - data-buffer SRAM inputs on ``core_clk``
     - read only under the synchronized write pointer
   * - Request FIFO pointers
     - write pointer on ``core_clk``, read pointer on ``mem_clk``
     - the other clock
     - Gray code, two-flop synchronizer
   * - Response FIFO pointers
     - write pointer on ``mem_clk``, read pointer on ``core_clk``
     - the other clock
     - Gray code, two-flop synchronizer
   * - Reset state
     - each domain's reset synchronizer
     - the other domain
     - two-flop synchronizer, held cleared by the receiving domain's reset
   * - ``core_rst_n``, ``mem_rst_n``
     - input pins
     - both domains' reset synchronizers, and the synchronizer of the pin's own port registers
     - asserted asynchronously, released through two flops
   * - Reset read as data
     - each domain's reset, asserted asynchronously by the other input
     - that domain's port registers, the flops that a reset clears at edges, and the drop count
     - sampled at the edges of the reset window (see Resets)

Signoff's crossings check covers the clock crossings and the reset pins, but it does not judge reset domains, so the last row is checked separately (see Verification).

Resets
------

Each domain has a reset of its own, which either input asserts asynchronously and which is released through a two-flop reset synchronizer, on the domain's clock, two edges after both inputs are high. It clears asynchronously every flop of the domain that holds state, except the port registers and the flops listed below. Both ends of both crossing FIFOs, with their Gray pointers, are therefore reset at the same instant, and the pointers agree when either side leaves reset. The failing cases of row L4 of the design review need one end reset alone, which cannot happen here. A domain's reset stays asserted for at least two edges of its clock, so every flop that a reset clears at edges is clear before the domain leaves reset.

A port register faces a partner that a reset of the other input does not reset, so such a reset may change it only at an edge of its own clock. The port registers are ``iss_ready`` and the head entry of the answer queue (``ld_valid``, ``ld_tag`` and ``ld_data``) on ``core_clk``, and ``mrsp_ready`` and the head request register (``mreq_valid`` and the request fields) on ``mem_clk``. Their valid and ready bits are cleared asynchronously only by their own port's input (``core_rst_n`` for the core side, ``mem_rst_n`` for the memory side), through a reset synchronizer of that input alone on the port's clock, and at every edge while their domain is in reset. Their fields are never cleared. The valid and ready bits stay clear from the first edge in reset to the end of the reset, so no port register loads from the half-reset state behind it.

A reset from the other input therefore reaches a port at an edge. Call edge 1 the first edge of the port's clock after the other input falls. In RTL the port registers are cleared at edge 1. In silicon they may take at edge 1 either the value they would have taken without the reset or the cleared value, and they are cleared at edge 2 at the latest. This window is the only place where a port register samples a changing input, so at edge 1 it acts as the first stage of a synchronizer and the partner's input flop as the second. A transfer that completes at an edge before the port registers are cleared counts as one from before the reset. A write stands, a read is owed, a line is taken and dropped, an answer is given, and an accepted request is dropped with the other requests in flight. For a reset from the other input, a port is in reset from the edge at which its registers are cleared.

At edge 1 a port register must take either its old value or a whole new one. Its data therefore comes only from flops without a reset (queue and FIFO entries, and the read stage's tag, offset and data), and the flops that choose and qualify that data are cleared at edges while the domain is in reset, not asynchronously. These are, at the request FIFO's read side, a copy of the read pointer that chooses the head and the synchronizer of the write pointer, and in the core domain the valid bits of the answer queue and of the read in flight. The Gray read pointer that crosses to the core side is still cleared asynchronously. Without this rule a port register that loads at edge 1 could take a mixture of two entries, or an entry that a comparison of asynchronously cleared pointers showed for an instant, such as an older write from an entry already taken. ``iss_ready`` and ``mrsp_ready`` carry no data, and either value at edge 1 is legal.

The owed count and the port registers are the only flops that one input clears asynchronously and the other does not, and the drop count is only ever loaded at edges. At power-up ``mem_rst_n`` must be asserted, with or without ``core_rst_n``, because only it clears the owed count. The reset synchronizers settle two edges after both inputs are high, whatever their state at power-up.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Traffic in flight
     - ``core_rst_n`` alone
     - ``mem_rst_n`` alone
   * - Transfer at a port of the other domain at edge 1 (edge 1 or 2 in silicon)
     - completes as before the reset (memory port)
     - completes as before the reset (issue and load ports)
   * - Request in the issue or skid register, or offered
     - dropped, or not accepted
     - dropped, or not accepted
   * - Loads accepted and not answered, answers in the answer queue
     - dropped, never answered
     - dropped, never answered
   * - Stores not committed (issue and skid registers, store queue, drain register)
     - dropped, never written
     - dropped, never written
   * - Reads and writes in the request FIFO or the head request register
     - dropped
     - dropped
   * - Requests accepted by the memory
     - Writes stand. Owed lines are taken and dropped after the reset.
     - Writes stand. The memory drops the reads it owes.
   * - Lines in the response FIFO, slots, merges
     - dropped, every slot free
     - dropped, every slot free
   * - SRAM contents
     - kept, and read only after being written again
     - kept, and read only after being written again

No port accepts a transfer while the logic behind it is in reset. ``iss_ready`` and ``ld_valid`` are low while the core domain is in reset and while the memory domain is. The core domain sees the memory domain's state through a two-flop synchronizer that its own reset holds cleared, so it sees the memory domain out of reset only once it has left reset itself. ``mreq_valid`` and ``mrsp_ready`` are low in the same way on the memory side, through the matching synchronizer there. Outside the window, a request offered during a reset is not accepted, and a line offered is not taken.

Count rising edges of each clock from the moment both inputs are high. ``iss_ready`` is low on the first five edges of ``core_clk``, because the core domain's own release takes two edges, the memory domain's release then passes a two-flop synchronizer, and ``iss_ready`` is a register. In RTL simulation, where no synchronizer resolves late, a request offered from the first cycle after the reset ends is accepted no later than edge max(6, 5 + floor(2 T\ :sub:`mem` / T\ :sub:`core`)). In silicon each synchronizer can take one edge more, which gives max(8, 6 + floor(3 T\ :sub:`mem` / T\ :sub:`core`)). ``mrsp_ready`` follows the same rule on ``mem_clk`` with the periods swapped, so an owed line offered from the first cycle is taken on the first edge with ``mrsp_ready`` high, and ``mreq_valid`` stays low after that until the owed lines have all been dropped. ``ld_valid`` rises once the first new load is answered.

FIFOs
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 18 18

   * - Queue
     - Entries
     - Entry
     - Written on
     - Read on
   * - request FIFO
     - 4
     - 102 bits: write flag, address bits 31:3, data, mask
     - ``core_clk``
     - ``mem_clk``
   * - response FIFO
     - 4
     - 256 bits: one line
     - ``mem_clk``
     - ``core_clk``
   * - answer queue
     - 3
     - 68 bits (tag and data) and a valid bit
     - ``core_clk``
     - ``core_clk``
   * - fill-order queue
     - ``LB_DEPTH``
     - slot index
     - ``core_clk``
     - ``core_clk``

The two crossing FIFOs keep their entries in flops written in the source domain and pass their pointers in Gray code through two-flop synchronizers. An entry is read only under the synchronized write pointer, so it has been stable for at least two destination cycles. An entry written on a source edge is seen on the destination side after two destination edges and can be taken on the third, into the head request register or by a fill. The freed entry is seen on the source side two source edges after that. The core side can write it on the third edge, and the memory side on the fourth, because ``mrsp_ready`` is a register. In silicon each synchronizer can take one edge more. Four entries then give the rates below. The rows of the two FIFOs are the lowest rates that they guarantee, and the other rows are upper limits.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Limit
     - RTL
     - Silicon
   * - drain
     - 1 store per 2 T\ :sub:`core`
     - 1 store per 2 T\ :sub:`core`
   * - lookups, fills
     - 1 per T\ :sub:`core`
     - 1 per T\ :sub:`core`
   * - data-buffer port (a fill and a load read per miss)
     - 1 miss per 2 T\ :sub:`core`
     - 1 miss per 2 T\ :sub:`core`
   * - memory port, each way
     - 1 per T\ :sub:`mem`
     - 1 per T\ :sub:`mem`
   * - request FIFO
     - 4 per (3 T\ :sub:`core` + 3 T\ :sub:`mem`)
     - 4 per (4 T\ :sub:`core` + 4 T\ :sub:`mem`)
   * - response FIFO
     - 4 per (3 T\ :sub:`core` + 4 T\ :sub:`mem`)
     - 4 per (4 T\ :sub:`core` + 5 T\ :sub:`mem`)

Stores drain at one every second core cycle while the request FIFO keeps up, which holds for T\ :sub:`mem` up to 5/3 T\ :sub:`core` in RTL and up to T\ :sub:`core` in silicon. Above that the request FIFO sets their rate, and in RTL the memory port does beyond 3 T\ :sub:`core`. At T\ :sub:`mem` = 2 T\ :sub:`core`, for example, stores drain at 4 per 9 core cycles at the least, and a stream of stores fills the store queue. Each miss needs a read and a line, and two cycles of the data-buffer port (its fill and its load read). A stream of misses is therefore limited by the data-buffer port up to T\ :sub:`mem` = 5/4 T\ :sub:`core` in RTL and 4/5 T\ :sub:`core` in silicon, and above that by the response FIFO, which is slower than the request FIFO and below one line per ``mem_clk`` cycle at any ratio. These rates leave out the memory's own latency. The calibration record gives the periods chosen and says which limit binds at them. Because a response entry costs 256 flops, the FIFOs stay at four entries.

The answer queue is a shift queue whose head entry is the load port's register. The answers behind the head move up as it is taken, and a new answer enters the lowest empty entry. A read starts only while the answers held and the read in flight are fewer than three, and the count leaves out an answer taken in the same cycle so that ``ld_ready`` reaches no SRAM pin. With ``ld_ready`` high, one answer is held and one read is in flight in each cycle, so three entries sustain one answer a cycle and two would give two answers every three cycles. The fill-order queue has one entry per slot, because each slot has one read outstanding at most.

``iss_ready`` is a register. It is set at an edge when both domains are out of reset, as the core domain sees them, and the skid register will be empty after that edge, and cleared otherwise. With the issue register's request leaving every cycle, a request is therefore accepted every cycle. A load leaves when the load queue has a free entry. A store leaves when the store queue has a free entry and the store-data SRAM takes its write. Nothing else holds the issue port. With ``ld_ready`` low the answer queue stays full, no load read starts, loads stop completing, and once the load queue is full and the skid register holds a request, ``iss_ready`` stays low. The drain stops while the request FIFO is full, which ``mreq_ready`` low causes, and while the oldest store waits for an older load or a fill.

With every queue and FIFO full at once the block does not deadlock, provided that ``ld_ready`` and ``mreq_ready`` are each high again at some point and the memory answers each read it accepts. A fill waits only for one merge write, so the response FIFO always empties, and ``mrsp_ready`` is low outside a reset only for the bound given under Memory port. Take the oldest access that is neither complete nor committed. If it is a load, no store is older, so it has no deciding store. It finds a slot, because a slot frees as soon as its loads are complete and a joined load waits only for a fill, a merge and room in the answer queue. No store can commit before it (condition 1), so the request FIFO's push is its own when it needs a read, and it completes. If it is a store, all older loads are complete, its drain read has the store-data SRAM first, a fetching slot of its line fills, the merge unit is free within LB_DEPTH + 1 data-buffer cycles and the request FIFO empties, so it commits. A merge read ranks below fills, but while it waits no load read of the data buffer starts, so a slot that fills stays in use, and each of the other LB_DEPTH - 1 slots fills at most once before the read. Either way the oldest access finishes, so by induction all accesses do. A store waiting in the issue register waits only for reads of accesses already queued, and no request behind it enters a queue while it waits.

Size
----

The counts come from ``scripts/count_cells.sh lsu``, run on the load-store unit's sources as for the vector unit. It maps the RTL with Yosys to the RVT cells of the SS Liberty with the SRAMs as black boxes, and counts the modules with the hierarchy kept and the whole block flat. The stock flow adds its repair and hold buffers on top, and the defaults aim at about 25,000 routed cells. Had the count said otherwise, ``LQ_DEPTH``, ``SQ_DEPTH`` and ``LB_DEPTH`` would have been changed, with no logic added or cut to reach a size. The figures below are from the RTL of 14090b1 with the default parameters.

.. list-table::
   :header-rows: 1
   :widths: 48 32 20

   * - Part
     - Instances
     - Cells
   * - issue and skid registers, and address generation
     - ``u_issue``
     - 1,003
   * - load queue, with lookup and read choice
     - ``u_load_queue`` and its two ``lsu_pick``
     - 5,075
   * - answer queue
     - ``u_answer_queue``
     - 1,502
   * - store queue and drain
     - ``u_store_queue``
     - 2,614
   * - forwarding comparison
     - ``u_forward`` and ``u_youngest``
     - 1,367
   * - data-buffer control (slots, fill-order queue, merge unit)
     - ``u_buffer_control``
     - 2,305
   * - request FIFO (4 by 102 bits) with its pointer synchronizers
     - ``u_request_fifo``
     - 1,630
   * - response FIFO (4 by 256 bits) with its pointer synchronizers
     - ``u_response_fifo``
     - 3,939
   * - memory port, with the head request register and the counts
     - ``u_memory_side``
     - 382
   * - reset and alive synchronizers
     - six instances
     - 24
   * - top level
     - ``lsu``
     - 441
   * - sum with the hierarchy kept
     -
     - 20,282
   * - ``lsu``, flat
     -
     - 21,123

The five SRAMs are ``u_store_data`` and ``u_data_buffer[0]`` to ``u_data_buffer[3]``, each a ``fakeram7_128x64``.

Verification
------------

The testbench ``tb/lsu_tb.sv`` drives the ports and checks each answer, by tag, against the reference model ``tb/lsu_model.sv``. The model applies the accepted requests in program order to a byte image of memory, so each load must return the bytes the image holds after every older store. The bench's memory applies requests in the order it accepts them and checks that writes arrive in program order and only for stores accepted since the last reset, apart from a write taken in the window of a reset. After a reset the model takes the bench memory's contents as its image, and a transfer in the window counts as one from before the reset. The bench's first reset asserts both inputs. It changes a reset input only away from clock edges, so that in RTL the window is edge 1. The bench checks the ready and valid rules while either domain is in reset and outside the window, the edge bounds of Resets, the bound on ``mrsp_ready`` under Memory port, that no load accepted before a reset is answered after its window, and that no control output is unknown after reset. Its random runs mix loads and stores of all sizes over a few words in each of LB_DEPTH + 2 lines (10 with the defaults), so that requests meet often and the data buffer, the fill-order queue and the response FIFO can fill. They add random gaps on ``iss_valid``, backpressure on ``ld_ready`` and ``mreq_ready``, random response delays, clock ratios that drift between T\ :sub:`mem` = T\ :sub:`core`/4 and 2 T\ :sub:`core`, and each reset alone in mid-traffic.

The directed sequences below cover rows L1 to L4 of the plan's design review, the rows of this specification's review that need one (design review, section "Load-store unit specification"), the two counterexamples that the models found while they were written (M1 and M2), and a slot whose merge is still pending when its last load completes (B1). The bench memory starts with byte a holding a[7:0] xor a[15:8]. Sizes are in bytes, store data is right-aligned, and offsets are 0 unless given.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Row
     - Sequence
     - Check
   * - L1
     - Load of 0x3000 (8) first, with ``mreq_ready`` low until 50 core cycles after the last request, so that no store commits early. Then S0 0x1000 (4) 0xAAAAAAAA, S1 0x1000 (2) 0xBBBB, loads 0x1000 (4) tag 1, 0x1000 (2) tag 2, 0x1002 (2) tag 3. Repeat with S1 as base 0x1010, offset -16, and again as 0x1001 (2).
     - Tag 1 returns 0xAAAABBBB, tag 2 0xBBBB, tag 3 0xAAAA. Memory takes S0's write before S1's, and tag 1's read of 0x1000 after both.
   * - L2
     - With ``ld_ready`` low, loads of 0x3000 (8) tags 8 to 10 fill the answer queue. Then L0 0x2000 (8) tag 0, wait for its line, S0 0x2002 (2) 0x5555, L0b 0x2008 (2) tag 4, L1 0x2000 (4) tag 5. Raise ``ld_ready`` for one cycle, wait 50 core cycles, then raise it for good. Repeat without L0b.
     - L0 returns 0x2726252423222120, L0b 0x2928, L1 0x55552120. With L0b the memory sees one read of 0x2000, and without it a second read after S0's write.
   * - L3
     - S0 0x4000 (8) 0x0123456789ABCDEF, S1 0x4008 (8) 0xFEDCBA9876543210, load 0x4008 (8) tag 2, S2 0x4010 (8) 0x1111111111111111, back to back, repeated with 0 to 7 idle cycles before S1.
     - Tag 2 returns S1's data, and the memory takes S0, S1 and S2 in order.
   * - L3
     - With ``mreq_ready`` low, four stores (8) to 0x5100 to 0x5118 fill the request FIFO. Then S3 0x5008 (8) 0x3333333333333333, S4 0x5000 (8) 0x4444444444444444 and sixty loads of 0x5000 (8) back to back, tags reused once answered. ``mreq_ready`` rises for good after the tenth load.
     - Every load of 0x5000 returns S4's data. S4's write is offered within 5 T\ :sub:`core` + 5 T\ :sub:`mem` of the edge at which ``mreq_ready`` rises. Forwarding reads ahead of the drain would hold it back for the whole stream.
   * - L3
     - With ``ld_ready`` and ``mreq_ready`` low, loads and stores over two words of one line offered until ``iss_ready`` has been low for 100 core cycles. Then both inputs raised, in each order.
     - Each load is answered with the model's value and each store written in order, within 2,000 core cycles of the release.
   * - L4
     - Loads of 0x6000, 0x6020, 0x6040 and 0x6060 (8), all answered, so both pointers of each FIFO are at 4. Then ``mem_rst_n`` low for 3 ``mem_clk`` cycles, and a load of 0x6080 offered from the first cycle after it. Repeat with ``core_rst_n``.
     - No answer before the new load's, which returns 0xE7E6E5E4E3E2E1E0 and is accepted within the bound of Resets.
   * - L4
     - With ``mreq_ready`` low, W0 0x7000 (8) value 1 and W1 0x7000 (8) value 2 enter the request FIFO, then ``core_rst_n`` low for 3 core cycles. Then W2 0x7000 (8) value 3 and a load of 0x7000 (8) tag 5, offered from the first cycle, and ``mreq_ready`` high. Repeat with ``mem_rst_n``, and with ``mreq_ready`` high for one transfer before the reset.
     - The memory takes W2 and no write of W0 or W1 after the reset (W0 only, before it, in the last run), and word 0x7000 ends at 3. Tag 5 returns 3.
   * - L4
     - The bench memory accepts loads of 0x8000 and 0x8020 and holds their lines. Then ``core_rst_n`` low for 3 core cycles, the two old lines offered from the first ``mem_clk`` cycle after it, and a load of 0x8040 offered from the first core cycle. Repeat with ``mem_rst_n``, after which the bench memory drops the two reads.
     - After ``core_rst_n`` the old lines are taken and give no answer, and ``mreq_valid`` stays low until both are taken. In both runs the new load returns 0xC7C6C5C4C3C2C1C0.
   * - M1
     - Model counterexample. S0 0x2000 (2) 0x5555, then a load of 0x2000 (1) tag 6 offered 0 to 8 idle cycles after S0, one gap at a time, with word 0x2000 restored after each. The gaps carry the load's entry across S0's commit edge. The sweep is repeated with ``ld_ready`` low and loads of 0x3000 (8) tags 12 to 14 filling the answer queue, and with SQ_DEPTH stores (8) to 0x2400 + 8k with data 0xA5A5A5A5A5A5A5A5 after the load. The last of them takes S0's freed entry and writes its store-data SRAM word. ``ld_ready`` rises 40 core cycles after the last store is accepted.
     - Tag 6 returns 0x55 at every gap. A load left on S0 at the commit edge returns 0xA5 in the second sweep. In the first it would still read 0x55, because S0's word stays in the SRAM until its entry is taken again.
   * - M2
     - Model counterexample. S0 0x9001 (1) 0x77, then LQ_DEPTH + 2 loads of 0x9000 (2) back to back, each covered in part by S0 and more than the load queue holds.
     - Every one of the LQ_DEPTH + 2 loads is answered with 0x7790.
   * - B1
     - For n = 0 to LB_DEPTH - 1, with ``ld_ready`` low, loads of 0x3000 (8) tags 12 to 14 fill the answer queue. Then n loads (8) of 0xC500 + 0x20k with tag k, for k = 0 to n - 1, hold slots 0 to n - 1, and B 0xC410 (8) tag 8 takes slot n for line 0xC400. S 0xC400 (2) 0x1234, R 0xC408 (8) tag 9 and W 0xC400 (4) tag 10 follow. Once every line is in, ``ld_ready`` is raised for one cycle n times and then for two cycles, so that B reads, R reads in the next cycle and S commits while R's read is in flight. The merge into slot n is then pending with no load naming the slot, and W goes to lookup.
     - W joins slot n, so the memory sees one read of 0xC400, and W returns 0xC7C61234. Every other load returns the bench memory's bytes.
   * - LS1
     - The bench memory accepts loads of 0x8000 and 0x8020 and holds their lines. It offers 0x8000's line, and ``core_rst_n`` falls a quarter ``mem_clk`` period before the next ``mem_clk`` edge, with ``mrsp_ready`` high, for 3 core cycles. A load of 0x8040 is offered from the first core cycle after it. Repeat with 0x8000's line taken one edge before the fall and 0x8020's line offered at edge 1.
     - The line offered at edge 1 is taken there and gives no answer. The memory side then takes and drops the line still owed, if any, and ``mreq_valid`` stays low until it has. In both runs the new load returns 0xC7C6C5C4C3C2C1C0.
   * - LS1
     - With ``mreq_ready`` high for exactly two transfers, W0 0x7000 (8) value 1 and W1 0x7000 (8) value 2 are taken, and W2 0x7000 (8) value 3 waits in the head request register. ``mreq_ready`` rises half a ``mem_clk`` period before an edge, and ``core_rst_n`` falls a quarter period before the same edge, for 3 core cycles. Then a load of 0x7000 (8) tag 5 is offered from the first core cycle after the reset.
     - The memory takes W0, W1 and W2 in that order and no write after them. Word 0x7000 ends at 3, and tag 5 returns 3.
   * - LS1
     - With ``ld_ready`` low, loads of 0x6000 (8) tag 7 and 0x6020 (8) tag 3 complete. ``ld_ready`` rises half a core period before an edge, so tag 7 is taken there, and ``mem_rst_n`` falls a quarter core period before the next core edge, for 3 ``mem_clk`` cycles. A load of 0x6060 (8) tag 9 is offered only in the cycle before that edge. A load of 0x6040 (8) tag 7 is offered from the first core cycle after the reset.
     - Tag 3 is taken at edge 1 with 0x4746454443424140. Tag 9 is accepted there and never answered. No other answer comes before the new load's, which returns 0x2726252423222120.
   * - LS2
     - With T\ :sub:`mem` = T\ :sub:`core`/4 and ``ld_ready`` high, loads (8) of 0xA000 + 0x20k with tag k, for k = 0 to 7. The bench memory accepts all eight reads, then offers their lines back to back from one edge.
     - Byte i of tag k's answer is (0x20k + i) xor 0xA0, so tag 0 returns 0xA7A6A5A4A3A2A1A0. Every line is taken once, and ``mrsp_ready`` keeps its bound.
   * - LS3
     - At power-up, ``mem_rst_n`` low for 3 cycles of each clock with ``core_rst_n`` high throughout, then a load of 0x6080 (8) offered from the first core cycle after the reset.
     - No control output is unknown after the reset. The load returns 0xE7E6E5E4E3E2E1E0 and is accepted within the bound of Resets.
   * - LS6
     - With T\ :sub:`mem` = T\ :sub:`core`/4 and ``ld_ready`` low, loads of 0x3000 (8) tags 12 to 14 fill the answer queue. Then LB_DEPTH + 1 loads (8) of 0xB000 + 0x20k with tag k, for k = 0 to LB_DEPTH, and a store 0xB000 (8) 0x5A5A5A5A5A5A5A5A, with the bench memory answering each read at once. ``ld_ready`` rises for good 200 core cycles after the store is accepted, and a load of 0xB000 (8) tag 15 follows.
     - Until ``ld_ready`` rises the memory sees exactly LB_DEPTH reads of these lines, and the read of 0xB000 + 0x20 LB_DEPTH only after. Every load returns the model's value (tag 0 returns 0xB7B6B5B4B3B2B1B0), the store's write follows every read, and tag 15 returns 0x5A5A5A5A5A5A5A5A.
   * - LS7
     - With ``ld_ready`` low and ``mreq_ready`` high, loads of 0x3000 (8) tags 12 to 14 fill the answer queue. Then B 0x3020 (8) tag 4, S0 0xC000 (2) 0x1111, S1 0xC002 (2) 0x2222, L2 0xC008 (8) tag 2 and L1 0xC000 (8) tag 1, back to back. Once the memory has taken the read of 0xC000, ``ld_ready`` is raised for one cycle, so that B completes and S0 commits while L2 holds the slot of 0xC000. After 50 core cycles it is raised for good. Repeat without L2.
     - B returns 0x1716151413121110, L2 0xCFCECDCCCBCAC9C8 and L1 0xC7C6C5C422221111. With L2 both stores merge into its slot, and without it L1 reads memory after both writes.
   * - LS8
     - With T\ :sub:`mem` = T\ :sub:`core`/4, both inputs low for 3 cycles of each clock and released together. Repeat with ``core_rst_n`` released 20 core cycles after ``mem_rst_n``, and the other way round. A load of 0x6080 (8) is offered from the first core cycle after the later release.
     - ``iss_ready`` is low on the first five ``core_clk`` edges after both inputs are high. The load is accepted no later than edge 6 and returns 0xE7E6E5E4E3E2E1E0.
   * - LS11
     - With ``ld_ready`` low and ``mreq_ready`` high, loads of 0x3000 (8) tags 12 to 14 fill the answer queue, and a load of 0x3020 (8) tag 11 waits behind them, so that no store commits. Then SQ_DEPTH - 1 stores (8) to 0xD000 + 8k with data 0x0101010101010101 times k + 1, for k = 0 to SQ_DEPTH - 2, and loads (8) of 0xD000 + 8k with tag k, for k = 0 to 10. ``ld_ready`` rises for good, and from the next edge S 0xDF00 (8) 0x7777777777777777 and a load of 0xDF00 (8) tag 15 are offered back to back.
     - After the edge that accepts tag 15, ``iss_ready`` is low on at most LQ_DEPTH + SQ_DEPTH - 1 consecutive edges (31 with the defaults). Tag k returns 0x0101010101010101 times k + 1, tag 15 returns 0x7777777777777777, and the memory takes the writes in program order.

Row LS1's failing cases turn on a reset input falling just before an edge, which zero-delay RTL and a model with atomic resets can show only through their accounting. The structure is therefore checked on the synthesized netlist as well. The reset-domain check traces the asynchronous clear of every port register and of the owed count back to the reset pins, and fails if it reaches the other port's pin or finds a port register missing. It must be seen to fail on a copy of the netlist in which one such clear comes from the other pin. Signoff's crossings check does not judge reset domains, so this check is a small script of its own, ``scripts/reset_domains.py``. You run it on a flat netlist of ``lsu`` with ``FLOW_HOME`` set, for example ``scripts/reset_domains.py build/stock-lsu/results/asap7/lsu/base/1_2_yosys.v``, which is what ``make reset-domains-lsu`` does once ``flow/stock.sh lsu`` has run. It reads the SS Liberty of each ASAP7 flavor that the netlist uses and follows each flop's asynchronous set and reset pins back through buffers, inverters and reset synchronizer flops. A valid or ready bit or a bit of the owed count passes when exactly one of its asynchronous pins is live, that pin is asserted while its own port's input is low and reaches no other driver, and it passes through a synchronizer of at least two flops on the register's clock, each flop reset by the same input. Each valid and ready output must leave its named register and read low while that register is cleared. The flops behind ``ld_tag``, ``ld_data`` and the request fields must have no live asynchronous pin, and every output must be one of the listed port registers. The script prints a table by port and register and exits 0 when every register passes, 1 when one fails or is missing, and 2 when the netlist or a cell of it cannot be read.

On the stock flow's synthesis of the RTL of bb1e32f (its synthesis stage alone, Yosys 0.69), every register passes:

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 12 40

   * - Port
     - Register
     - Bits
     - Clock
     - Cleared from
   * - issue
     - ``iss_ready``
     - 1
     - ``core_clk``
     - ``core_rst_n``, through ``u_core_port_reset_sync`` (2 flops)
   * - load answer
     - ``ld_valid``
     - 1
     - ``core_clk``
     - ``core_rst_n``, through ``u_core_port_reset_sync`` (2 flops)
   * - load answer
     - ``ld_tag``, ``ld_data``
     - 4, 64
     - ``core_clk``
     - never
   * - memory request
     - ``mreq_valid``
     - 1
     - ``mem_clk``
     - ``mem_rst_n``, through ``u_mem_port_reset_sync`` (2 flops)
   * - memory request
     - ``mreq_write``, ``mreq_addr``, ``mreq_wdata``, ``mreq_wmask``
     - 1, 29, 64, 8
     - ``mem_clk``
     - never (``mreq_addr`` bits 2:0 are tied low)
   * - memory response
     - ``mrsp_ready``
     - 1
     - ``mem_clk``
     - ``mem_rst_n``, through ``u_mem_port_reset_sync`` (2 flops)
   * - memory side
     - owed count
     - 4
     - ``mem_clk``
     - ``mem_rst_n``, through ``u_mem_port_reset_sync`` (2 flops)

Block test ``reset_domains_lsu`` runs the same synthesis in a folder of its own and the check on its netlist, which must pass. It then checks three copies of that netlist. With the clear of ``iss_ready`` taken from the net that clears ``mreq_valid``, the check fails and names ``iss_ready`` as cleared from ``mem_rst_n``. With one bit of the owed count deleted, it fails and names the missing bit. With the file cut in half, it exits 2. The test took 38 s at a load average of about 17. The test itself failed once, on a copy of the script without its rules on the source pin and on the synchronizer's reset and clock. The check does not judge the value to which the owed count is cleared, because no output shows it, nor the flops that a reset clears at edges, whose clear is synchronous and is left to the bench.

This specification was written before the RTL, the models and the bench. The models were run against it afterwards, and the rules that they needed are now in the sections above. With the second sweep of M1 and sequence B1 added, the bench's 12 runs pass on the RTL of f2d682d with every line and branch covered (324 and 174), and the bench catches 29 of 30 mutants and 19 of 20 in the control logic (``signoff run signoff/lsu.toml --only design,bench,coverage,mutants``). Neither survivor changes what the ports show. Survivor 18 leaves a load-queue entry's index unreset. Every index is written as its load enters, and it is read only for a valid entry or as the address of a data-buffer SRAM that is idle in that cycle. Survivor 105 drops slot 4's fetching term from its in-use bit, but a fetching slot is in use anyway, because the load that fetched it stays joined to it until the fill. Both were proved by k-induction with SymbiYosys on copies of the load queue and the data-buffer control, from reset and with the other inputs free, except that a load enters only with room and a lookup completes only for a valid load. That harness is not part of the repository.

Verification models
~~~~~~~~~~~~~~~~~~~

The ordering rules are model-checked with rumur in two models at the smallest size at which requests collide. ``model/lsu_messages.m`` covers the messages between the issue port, the queues, the data buffer and memory. Each step of a unit is one rule, so the steps of different units interleave in every order. The crossing FIFOs pass their pointers to synchronized copies on the other side, the memory returns lines in read order after any delay, and a reset of either input can fire in any state. A message that a state does not expect is an error, for example a fill for a slot that is not fetching or a line with no read owed. ``model/lsu_pipeline.m`` covers the forwarding pipeline cycle by cycle on ``core_clk``: the issue and skid registers, both queues with their states, the drain register, both SRAM groups with the port schedule and the one-cycle read, the merge unit, the answer queue and the request push, with only the stalls and bypasses given in this specification. Its memory takes requests and returns lines in rules of its own, and the issue port and ``ld_ready`` are driven freely.

Every store writes zeros except one store in a run, which writes ones. Each load takes its expected bytes in program order when it is accepted. The unit never computes on store data, so one marked store is enough to catch a load that returns the wrong store's bytes or stale ones. Once the marked bytes are left only in memory, on a line that nothing in the unit refers to, they are renamed to zeros and another store may be marked. Idle fields are left undefined, so that states which differ only in them count as one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - How the models state it
   * - Ownership of each queue entry, slot and FIFO entry
     - A freed entry holds nothing, each load names a live store or a held slot of its line, a slot is held exactly while it is in use and no two held slots hold one line, and the fill order names each fetching slot once. Writing an entry that is still in use is an error, and so is a load that meets a store without an address.
   * - Data each load returns
     - The bytes that a load reads, from the store-data SRAM or a slot, equal its expected bytes.
   * - Order of stores at memory
     - Each write that memory takes is the oldest store not yet written.
   * - Reads after writes at memory
     - When memory takes a read, the line holds the expected bytes of every load waiting for it. A slot that is neither fetching nor merging holds its line as memory will once it has applied every write pushed so far.
   * - Deadlock with every queue and FIFO full
     - In the control runs no reachable state is stuck. The messages model has a rule that stops issue and resets, so that a state from which the unit cannot drain has no rule left to fire, and rumur looks for such states. The pipeline model is checked for states in which every rule leaves the state unchanged. Covers show that every queue and FIFO is reached full, and a cover that is never hit fails the run.

A run that took more than five minutes was cut down, and the table gives what each run holds. Both models keep queues of two against the RTL's 16 loads, 16 stores and 8 slots, FIFOs of two against four, and an answer queue of two against three, because the third answer entry serves the rate, not the order.

.. list-table::
   :header-rows: 1
   :widths: 24 52 12 12

   * - Run
     - Size and checks
     - States
     - Seconds
   * - ``lsu_messages_data``
     - Two lines of two bytes, accesses of one and two bytes, two loads, two stores and two slots. Data is checked, and every answer is taken at once.
     - 16,107,010
     - 221
   * - ``lsu_messages_control``
     - The same size with every store writing zeros. The answer queue and deadlock are checked.
     - 8,138,696
     - 78
   * - ``lsu_messages_one_slot``
     - As the control run with a single slot, so that a load must wait for one
     - 4,885,286
     - 45
   * - ``lsu_pipeline_data``
     - One line of two bytes. Data and deadlock are checked.
     - 18,626,029
     - 223
   * - ``lsu_pipeline_control``
     - Two lines of one byte, with every store writing zeros. Control and deadlock are checked.
     - 329,690
     - 3

To stay within five minutes the messages model leaves out the issue, skid, drain and head request registers, its resets are atomic, and it checks no liveness beyond deadlock. With atomic resets either input resets both domains in one step, so the window of Resets is not modelled, and row LS1 rests on the bench and the reset-domain check. The data run checks no deadlock either, because a reset can fire in every state of that run. The pipeline model has one clock, so it leaves the crossing and the resets to the messages model and keeps its FIFOs as plain queues. Two lines of two bytes did not finish within five minutes, so its data run has one line and its control run has lines of one byte, in which no load is ever covered in part.

You run both models with ``make model``, which needs rumur (Debian package ``rumur``) and gcc and is not part of CI. ``model/check.sh`` writes each run's copy of its model with the run's constants under ``build/model/``, generates the checker with rumur, compiles it with -O2 -mcx16 and runs it. The verdict comes from the checker's summary, and a run whose log lacks "No error found" or a state count fails. Each log names a failing property and gives the trace that reaches it. The figures above come from one run of ``make model`` on 82ed208 with the models added, 605 s in all, at a load average of 16 to 23 on the machine's 15 cores, so the times are longer than on an idle machine.

Each model was seen to fail on a copy with one rule broken. With the oldest overlapping store deciding instead of the youngest (row L1), both data runs fail on the data check. With a load that enters at its store's commit edge kept on that store instead of going to lookup, the pipeline data run reads a freed store entry. With a memory-side reset that clears only the memory-side ends of the FIFOs (row L4), both messages runs fail on the synchronized pointers. With condition 1 of the drain judged on every load instead of the older ones, the messages control run and the pipeline data run deadlock. A cover added that can never be hit fails the pipeline control run.
