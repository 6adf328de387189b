Vector unit
===========

The vector unit is the test block of chinook. It holds ``LANES`` lanes (eight by default) of ``ELEM_W``-bit elements (32 by default). Each lane has a register file of 256 elements in a ``fakeram7_256x32`` SRAM and shares a 128-word ``fakeram7_128x64`` operand buffer with its neighbor, so eight lanes use twelve SRAMs. Commands arrive and responses leave on ``io_clk`` through two Gray-coded asynchronous FIFOs. The lanes, the sequencer and the SRAMs run on the core clock, which is ``core_clk`` in mode func and ``core_clk`` divided by two in mode half.

The nine-lane configuration, ``vecunit9``, is the netlist drop of the second release. It is the same RTL with ``LANES`` set to nine, so it has nine register files and five operand buffers, the last of which serves lane 8 alone and has the upper half of each word written with zeros, 14 SRAMs in all. It keeps the eight-lane block's ports and flow settings, and runs ``core_clk`` at 1305 ps and ``io_clk`` at 490 ps (1320 ps and 530 ps on the eight-lane block).

The reduced configuration, ``vecunit_reduced``, is the same RTL with one lane of 16-bit elements and two SRAMs. It has the same ports. The upper bits of each SRAM word that a narrow element does not use are written with zeros and never read.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock input
   * - ``io_clk``
     - in
     - 1
     - Interface clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously. Hold it low across at least two rising edges of each clock, counting the core clock after the mux.
   * - ``io_rst_n``
     - in
     - 1
     - Interface reset, active low, asserted asynchronously. Hold it low across at least two rising edges of each clock, counting the core clock after the mux.
   * - ``half_mode``
     - in
     - 1
     - Clock mode: 0 runs the core on ``core_clk``, 1 on ``core_clk`` divided by two. It must only change while both resets are asserted.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 64
     - Command stream on ``io_clk``. A command is accepted on a rising edge of ``io_clk`` where both ``cmd_valid`` and ``cmd_ready`` are high. The source may lower ``cmd_valid``, or change ``cmd_data``, before the transfer.
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 32
     - Response stream on ``io_clk``. A word is taken on a rising edge where both ``rsp_valid`` and ``rsp_ready`` are high. ``rsp_valid`` and ``rsp_data`` hold until the word is taken, except at a reset.

Every output is driven directly by a flop clocked by ``io_clk`` (the port registers of Resets).

Commands
--------

A command is one 64-bit word. Bits 63 to 60 hold the opcode. Commands run one at a time in the order they are accepted, and their response words leave in the same order. A command with an opcode not listed is accepted and ignored, and so are the bits of a command that the table below does not name.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Opcode
     - Name
     - Fields and effect
   * - 1
     - write_rf
     - Writes ``data`` (bits 31:0, the low ``ELEM_W`` bits) to element ``address`` (bits 55:48) of the register file of lane ``lane`` (bits 59:56). Lane 15 writes every lane.
   * - 2
     - write_ob
     - Writes ``data`` to the element of lane ``lane`` in word ``address`` (bits 54:48) of its operand buffer. The other lane's half of the word is kept. Lane 15 writes every lane.
   * - 3
     - read
     - Returns ``count`` + 1 elements (``count`` in bits 31:24) of lane ``lane``'s register file from ``address`` on, one response word each, zero-extended. Addresses wrap at 256.
   * - 4
     - vector
     - For element j from 0 to ``count`` (bits 31:24), in every lane: ``vd`` + j (bits 55:48) gets ``funct`` (bits 20:16) of the first operand, ``vs1`` + j (bits 47:40), and the second, either the operand buffer's element ``base`` + j (bits 39:33) or, with ``use_scalar`` (bit 32), the scalar register. Bit 8 clears the accumulator before the first element of a multiply-accumulate. Addresses wrap at 256 and 128.
   * - 5
     - scalar
     - Loads the scalar register with the low ``ELEM_W`` bits of ``data``.
   * - 6
     - sync
     - Returns ``data`` as one response word once every earlier command has finished.

A lane number from ``LANES`` to 14 names no lane, so a write to it changes nothing and a read of it returns zeros. Lane 15 writes every lane, but a read of lane 15 also returns zeros.

The vector functions are ``funct`` 0 add, 1 subtract (first minus second), 2 multiply (low ``ELEM_W`` bits), 3 multiply-accumulate (the accumulator plus the product, which is also written to ``vd`` + j), 4 and 5 signed minimum and maximum, 6 and 7 unsigned minimum and maximum, 8 to 10 shift left, logical right and arithmetic right by the low log2(``ELEM_W``) bits of the second operand, 11 to 13 and, or and xor, 14 and 15 set on signed and unsigned less-than, 16 and 17 saturating signed add and subtract, 18 absolute difference (unsigned), 19 unsigned average rounded down, 20 and 21 rotate left and right by the same count, 22 count leading zeros and 23 population count of the first operand. Codes 24 to 31 give zero.

A vector command issues one element every second core cycle. Each element passes five pipeline stages (operand read, execute, product, alignment, writeback), so its result is written five cycles after it is issued. An element therefore reads its source after the writes of the elements up to three before it in the same command have landed. Where ``vd`` lies one or two elements above ``vs1``, the later elements read the old values.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Register
     - Reset value
     - Function
   * - register file, each lane
     - not reset
     - 256 elements, in the lane's SRAM
   * - operand buffer, each pair of lanes
     - not reset
     - 128 words of two elements, in the pair's SRAM
   * - scalar
     - 0
     - Second operand of a vector command with ``use_scalar``
   * - accumulator, each lane
     - 0
     - Running sum of multiply-accumulate
   * - command FIFO
     - empty
     - Four commands between ``io_clk`` and the core clock
   * - response FIFO
     - empty
     - Four response words between the core clock and ``io_clk``

Clocks and modes
----------------

The core clock is made by a divide-by-two flop (``u_clkdiv``) on ``core_clk``, a buffer after it (``u_clkdiv_buf``), which carries the divided clock, and a clock mux built from an AO22 cell (``u_clkmux``) whose select comes straight from ``half_mode``. The constraints of mode half place the generated clock on the buffer's output, and both modes set ``half_mode`` by case analysis. Every core register and both SRAM ports run on the mux output.

The two FIFOs cross between the core clock and ``io_clk``. Each keeps its words in flops written in the source domain, and passes its read and write pointers in Gray code through two-flop synchronizers. A word is read only under the synchronized write pointer, so it has been stable for at least two destination cycles.

Resets
------

Either reset input asserts the reset of both domains at once. Each domain releases its reset through its own two-flop synchronizer, on its own clock, two edges after both inputs are high. A reset of one domain alone therefore clears both FIFOs, the sequencer, the scalar register and the accumulators, and drops every command in flight and every response not yet taken. The SRAM contents are kept. A vector command cut short by a reset leaves the elements it has already written, so after a reset in mid-traffic you must write again every element that the interrupted commands could have written before you read it. The divide-by-two flop has no reset, so the phase of the divided clock is arbitrary.

Every SRAM pin changes only at a core clock edge, so that a reset never presents an address, lane or data word that no command named. The flops behind the pins (the sequencer, the accumulators, and the response FIFO's write-side pointer copy and read-pointer synchronizer) are cleared at every core clock edge while the core domain is in reset, not asynchronously. Each SRAM enable passes last through an AND gate with the core domain's reset, which closes the enables as soon as either input falls. At the first core clock edge after that, an SRAM either completes the access that was set up before the reset or makes none, so only the element that an interrupted command was writing may hold either value. The Gray pointers that cross between the domains and the command FIFO's read side are still cleared asynchronously.

The port registers are ``cmd_ready``, ``rsp_valid`` and ``rsp_data``, on ``io_clk``. ``cmd_ready`` and ``rsp_valid`` are cleared asynchronously only by ``io_rst_n``, through a reset synchronizer of that input alone, and at every edge while the interface domain is in reset. ``rsp_data`` is never cleared. It loads only from a response FIFO entry, which a copy of the read pointer chooses and the synchronized write pointer qualifies, and both are cleared at edges. ``io_rst_n`` therefore closes the ports at once, while ``core_rst_n`` alone reaches them at an edge. Call edge 1 the first ``io_clk`` edge after ``core_rst_n`` falls alone. In RTL the port registers are cleared at edge 1. In silicon they may take at edge 1 either the value they would have taken without the reset or the cleared value, and they are cleared at edge 2 at the latest. A transfer that completes at an edge before the port registers are cleared counts as one from before the reset. A command taken there is dropped with the others in flight, and a response word taken there is one that the unit owed. No port pin changes between ``io_clk`` edges for a reset of ``core_rst_n``, and no word is offered that is not a response.

``cmd_ready`` and ``rsp_valid`` stay low from then on while either domain is in reset. The interface domain sees the core domain's reset through a two-flop synchronizer. After both reset inputs are high, ``cmd_ready`` stays low on the first five rising edges of ``io_clk``, because the interface domain's own release takes two edges, the core's release then passes a two-flop synchronizer, and ``cmd_ready`` is a register. It is high no later than edge 7 + floor(2 T\ :sub:`core` / T\ :sub:`io`), where T\ :sub:`core` is the period of the core clock after the mux (twice the ``core_clk`` period in mode half). A command offered from the first cycle after the reset ends is accepted on the first edge with ``cmd_ready`` high and executed like any other, and a response can be taken on the first edge on which ``rsp_valid`` is high.

FIFOs
-----

Both FIFOs hold four entries, and the response port register holds one more word. A command leaves the command FIFO as it starts. ``cmd_ready`` is low while the command FIFO is full, so a stream of commands that each take one core cycle (``write_rf``, ``scalar`` and ignored opcodes) is limited by the round trip of the pointers through the synchronizers rather than by the core. A ``write_ob`` takes two core cycles, because it reads the pair's word and writes it back with the lane's half replaced. A read issues one register-file access per core cycle while the response FIFO has room for it and for the word still on its way, so ``rsp_ready`` held low stops the read without losing a word. ``rsp_data`` is undefined while ``rsp_valid`` is low.

Size
----

The counts below come from ``scripts/count_cells.sh``, which maps the RTL with Yosys to the RVT cells of the SS Liberty with the SRAMs as black boxes. The modules are counted with the hierarchy kept, which comes to 47,101 cells for the full block because nothing is optimized across module boundaries. The stock flow adds its repair and hold buffers on top of these counts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Cells
     - Count
   * - lane (operand, execute, product, alignment and writeback stages)
     - 5,408 to 5,439
     - 8
   * - sequencer
     - 734
     - 1
   * - command FIFO (4 by 64 bits)
     - 1,055
     - 1
   * - response FIFO (4 by 32 bits)
     - 575
     - 1
   * - port registers
     - 105
     - 1
   * - reset and pointer synchronizers
     - 64
     - 1
   * - top level (register-file write and read muxes, operand-buffer merge, SRAM enable gates, clock cells)
     - 1,087
     - 1
   * - ``vecunit``, flat
     - 46,060
     -
   * - ``vecunit9``, flat
     - 51,471
     -
   * - ``vecunit_reduced``, flat
     - 4,480
     -

Verification
------------

The testbench ``tb/vecunit_tb.sv`` drives the ports and checks every response word, in order, against the reference model ``tb/vecunit_model.sv``, and checks the ready and valid rules while either domain is in reset, including that the port pins hold until edge 1 after ``core_rst_n`` falls alone and that a transfer at that edge completes as one from before the reset. Its runs (``designs/vecunit.json``) cover both modes, random gaps on ``cmd_valid`` and backpressure on ``rsp_ready``, each reset alone, resets in mid-traffic, an access in the first cycle after each reset ends, drifting clock ratios, and a workload run for power that prints ``FIGURE cycles``.

Reset-domain check
------------------

Zero-delay simulation clears every flop at the same instant, so the testbench cannot show a reset that reaches two flops at different times. The structure that makes such skew harmless is therefore checked on the synthesized netlist by ``scripts/reset_domains.py``, the script that checks the load-store unit. You run it on a flat netlist of ``vecunit``, ``vecunit9`` or ``vecunit_reduced`` with ``FLOW_HOME`` set, for example ``scripts/reset_domains.py build/stock-vecunit/results/asap7/vecunit/base/1_2_yosys.v``. ``make reset-domains-vecunit`` runs it on the netlists of all three stock runs and fails if one of them is missing. The script takes the design from the netlist's module and reads the SS Liberty of each ASAP7 flavor that the netlist uses and of each SRAM.

Every output must leave a register on ``io_clk``. ``cmd_ready`` and ``rsp_valid`` leave ``u_port.cmd_ready`` and ``u_port.rsp_valid``, each with exactly one live asynchronous control. That control must be asserted while ``io_rst_n`` is low, reach no other input, and pass through a synchronizer of at least two flops on ``io_clk``, each reset by ``io_rst_n``, and the output must read low while the register is cleared. The flops behind ``rsp_data`` have no live asynchronous control. The data input of each of these flops is then traced back through logic of any function to the first flops, SRAM outputs, ports and constants. A flop is counted as cleared by ``core_rst_n`` when its asynchronous control can be asserted from that input through logic and through the clears of the flops met on the way, such as reset synchronizers. No such flop may reach an ``rsp_data`` flop. For ``u_port.cmd_ready`` and ``u_port.rsp_valid``, each one, and ``core_rst_n`` itself at 0, must force the data input to the cleared value alone, with every other source of the cone unknown, by three-valued evaluation of the Liberty functions.

Every input pin of every SRAM except ``clk`` is traced back in the same way. No flop with a live asynchronous control, and no reset input, may reach ``we_in``, ``addr_in`` or ``wd_in``. Each such source of ``ce_in`` must force it low alone, and at least one of them must be cleared by both reset inputs, so that a reset of either input closes the SRAM at once. An operator in a Liberty function that the script does not know stops it as an unreadable netlist does. The script prints a table of the port registers and one of the SRAM pins, with the flops in the cones of each pin group, how many of them have an asynchronous control, and the source that closes ``ce_in``. It exits 0 when every rule passes, 1 on any fault or missing register, and 2 when the netlist or a cell cannot be read. ``--rules ports`` and ``--rules srams`` judge one group alone.

On the stock flow's synthesis of the RTL of 18878d3 (stock runs 8d5ecb48, e24012aa and 69c04e10 of efc3d6b, Yosys 0.69, whose netlists are byte for byte those of 2f7797f), every register and pin passes on all three builds. The eight-lane block gives the figures below, the same for every register file and every operand buffer.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 48

   * - Register or pin
     - Clock
     - Cone flops
     - Cleared or closed by
   * - ``cmd_ready``, ``rsp_valid``
     - ``io_clk``
     - 9 each
     - ``io_rst_n``, through ``u_io_port_reset_sync`` (2 flops). The two cone flops that ``core_rst_n`` clears, ``u_io_reset_sync`` and ``u_core_alive_sync``, each force the data input low.
   * - ``rsp_data``
     - ``io_clk``
     - 12 per bit
     - never
   * - register file ``ce_in``
     - core clock
     - 17
     - ``u_core_reset_sync``, cleared by both inputs, through ``g_lane[i].u_rf_enable_gate``
   * - register file ``we_in``, ``addr_in``, ``wd_in``
     - core clock
     - 12, 36, 103
     - never
   * - operand buffer ``ce_in``
     - core clock
     - 9
     - ``u_core_reset_sync``, through ``g_pair[p].u_ob_enable_gate``
   * - operand buffer ``we_in``, ``addr_in``, ``wd_in``
     - core clock
     - 3, 16, 36
     - never

Block tests ``reset_domains_vecunit_ports`` and ``reset_domains_vecunit_sram`` each synthesize the reduced build in a folder of their own and run the check with one group of rules, which must pass, and then on copies of the netlist. The port test takes the clear of ``u_port.rsp_valid`` from the net that clears the command FIFO's Gray read pointer, a core-domain flop, and the check must fail naming ``u_port.rsp_valid`` and ``core_rst_n``. It loads ``u_port.rsp_data[5]``, and in another copy ``u_port.cmd_ready``, from that pointer, and the check must name the pointer's flop. With the file cut in half, the check must exit 2. The SRAM test ties the reset input of the register file's enable gate high, and the check must report that no reset forces ``ce_in`` low. It drives ``addr_in[0]`` of the operand buffer from the pointer, and the check must name that bit and the flop. The two tests took 18 s and 16 s at a load average of about 12, most of it in synthesis, and the check itself takes 5 to 7 s on the eight-lane block.
