Chocorua-CGRA specification
===========================

Chocorua-CGRA is the uplink baseband cell array of a 5G NR small-cell SoC. It sits between the digital front end
(DFE) and the demapper. The DFE delivers one time-interleaved sample of eight receive antennas in each cycle of the
983.04 MHz core clock, which is eight times the 122.88 Msps antenna rate. A distributor on a central spine sorts the
samples by antenna tag, and each of eight identical tiles processes one antenna at eight steps per sample. The tiles
run channel estimation, equalization and AGC updates. Equalized samples leave through an egress merge to the demapper,
and AGC words go back to the DFE. The host programs and controls the array over AHB-Lite.

The tiles follow the step model of the reconfigurable instruction cell array described in *Multi-core Architectures
with Coarse-grained Dynamically Reconfigurable Processors for Broadband Access Technologies*, Section 3.4.1. A step is
one context word that configures all cells and interconnect selects at once. Unlike that array, the tile registers
each cell result and chains no cells within a step, and its rate controller is fixed at one cycle per step. The top
controls the tiles as the master in a master-slave arrangement, after Section 4.2 of the same thesis, and keeps the
common time base of *A Novel MPSoC and Control Architecture for Multi-Standard RF Transceivers*, Section III-C, as one
timer whose slot boundaries reach the tiles as marks in their sample streams.

Ports, registers and the outcome of colliding requests are given in the Chocorua-CGRA interface document.

Levels, clocks and modes
------------------------

The design is hardened at two levels. The tile is hardened once and placed eight times. Its instances are written out
by name, which gives netlists, parasitics and floorplan queries plain names. The top passes no parameter to them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - tile
     - ``cgra_tile``
     - ``u_tile0`` to ``u_tile7``
     - ``signoff/cgra_tile.toml``
   * - top
     - ``cgra_top``
     - one
     - ``signoff/cgra_top.toml``

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - 75 ps
     - 8 ps

The modes are ``func`` and ``shift``. The SDC clock names equal the port names in both. In ``shift``, ``scan_en`` is
held at 1 by case analysis and both clocks come from the tester. Timing is signed off at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, and hold also at the fast corner.

Resets
~~~~~~

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low and asynchronous at their
pins. Each domain has one ``reset_sync`` of plain flops that samples its pin as data, and the other flops of the
domain reset synchronously from its output. This keeps all flops scannable, because no ASAP7 scan flop has an
asynchronous reset. A flop whose value does not matter after reset (datapath) has no reset. The SRAM contents are not
reset.

Each reset must be asserted for at least 10 ns (four cycles of the slower clock) to make sure that the synchronizers
on both sides of a crossing see it.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``rst_n``
     - All core registers of the top and the tiles return to their reset values. The tiles are idle, the timer is
       disabled at zero, the buffers and FIFOs are empty, the DFE input is ignored and ``egr_valid`` and
       ``dfe_agc_valid`` are low. The SRAMs keep their contents. The fabric side stays live and refuses new
       transfers with ERROR while its synchronized copy of the core reset is asserted. A transfer whose handshake
       was already raised waits for the end of the reset. It is answered with ERROR and not made when the core had
       not yet made or committed its access, and with the access's own response otherwise. A tile write counts as
       committed from the edge at which the loader issues it, because the host access path to the SRAMs has no
       reset and finishes the write during the reset. The SRAMs keep their contents through the reset.
   * - ``hresetn``
     - The AHB slave resets, drives ``ahb_hreadyout`` high with an OKAY response and makes no access. The core keeps
       running. A handshake already raised completes on the core side, and its access may or may not have been made. The
       slave raises no new request until it has seen the acknowledge low. A transfer in the first cycle after the pin
       rises is captured and served once the slave's reset has ended.

The responses seen on the AHB port in each case are listed in the interface document.

Tile
----

Cells and memories
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ALU cell
     - N_ALU (4, range 4 to 8)
     - 16-bit arithmetic, saturating arithmetic, logic, min, max, abs, compare and select, with a result register
       and flags Z, N and V
   * - multiplier cell
     - 2
     - 16 x 16 signed, two pipeline stages, Q15 or low-half result
   * - shift cell
     - 2
     - shifts by 0 to 15 and a count of leading sign bits for AGC normalization
   * - memory-port cell
     - 2
     - one load or store of a 32-bit complex word per step, with a base register, offset and post-increment
   * - operand crossbar
     - 1
     - 16 bits, 5-bit selects over 32 source codes and 4-bit short selects over codes 0 to 15
   * - accumulators
     - 8 x 16 bits
     - two write fields per step
   * - sequencer
     - 1
     - 6-bit PC, two nested zero-overhead loops with 16-bit counters, flag branches, sample wait and halt
   * - I/O fields
     - 1
     - sample pop, egress word and AGC word
   * - context SRAM
     - 1
     - ``sram_64x256`` (``fakeram7_64x256``), 64 steps of 256 bits
   * - sample banks
     - 4
     - ``sram_256x32`` (``fakeram7_256x32``), together 1,024 words of 16-bit I and Q

N_ALU is a localparam of ``cgra_pkg``. It is set at the first synthesis and does not change the step format.

Crossbar sources
~~~~~~~~~~~~~~~~

Each operand has a select. Full selects are 5 bits wide. Short selects are 4 bits wide and reach codes 0 to 15 only.
A store, egress, AGC, accumulator or address operand that needs load data or an accumulator therefore takes it through
an ALU cell (``MOV``).

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0
     - zero
   * - 1 to 8
     - ALU cell 0 to 7 result (a cell at or above N_ALU reads as zero)
   * - 9, 10
     - multiplier 0, 1 result
   * - 11, 12
     - shift 0, 1 result
   * - 13
     - step immediate (``imm``)
   * - 14, 15
     - current sample I, Q
   * - 16, 17
     - memory port 0 load data I, Q
   * - 18, 19
     - memory port 1 load data I, Q
   * - 20 to 27
     - accumulator 0 to 7
   * - 28 to 31
     - zero (reserved)

Step format
~~~~~~~~~~~

A step is exactly 256 bits at any N_ALU. Bit 0 is the least significant bit of ``imm``. The fields of ALU cells at or
above N_ALU are reserved. The assembler rejects a non-zero value there and the RTL ignores them. The package asserts
the width of the step word at elaboration.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
     - Meaning
   * - 15:0
     - ``imm``
     - 16
     - immediate, crossbar code 13 and loop count
   * - 18:16
     - ``seq_op``
     - 3
     - sequencer operation
   * - 22:19
     - ``seq_cond``
     - 4
     - branch condition
   * - 28:23
     - ``seq_target``
     - 6
     - branch target or loop end
   * - 29
     - ``pop``
     - 1
     - take the next sample
   * - 30
     - ``egr_en``
     - 1
     - send an egress word
   * - 34:31
     - ``egr_i_sel``
     - 4
     - egress I (short)
   * - 38:35
     - ``egr_q_sel``
     - 4
     - egress Q (short)
   * - 39
     - ``agc_en``
     - 1
     - send an AGC word
   * - 43:40
     - ``agc_sel``
     - 4
     - AGC word (short)
   * - 44
     - ``acc0_en``
     - 1
     - accumulator write field 0
   * - 47:45
     - ``acc0_idx``
     - 3
     - accumulator written by field 0
   * - 51:48
     - ``acc0_sel``
     - 4
     - value written by field 0 (short)
   * - 52
     - ``acc1_en``
     - 1
     - accumulator write field 1
   * - 55:53
     - ``acc1_idx``
     - 3
     - accumulator written by field 1
   * - 59:56
     - ``acc1_sel``
     - 4
     - value written by field 1 (short)
   * - 61:60
     - ``mem0_op``
     - 2
     - memory port 0 operation
   * - 62
     - ``mem0_inc``
     - 1
     - post-increment of base 0
   * - 65:63
     - ``mem0_imm``
     - 3
     - address immediate, unsigned
   * - 69:66
     - ``mem0_di_sel``
     - 4
     - store I (short)
   * - 73:70
     - ``mem0_dq_sel``
     - 4
     - store Q (short)
   * - 77:74
     - ``mem0_off_sel``
     - 4
     - address offset (short)
   * - 79:78
     - ``mem1_op``
     - 2
     - memory port 1 operation
   * - 80
     - ``mem1_inc``
     - 1
     - post-increment of base 1
   * - 83:81
     - ``mem1_imm``
     - 3
     - address immediate, unsigned
   * - 87:84
     - ``mem1_di_sel``
     - 4
     - store I (short)
   * - 91:88
     - ``mem1_dq_sel``
     - 4
     - store Q (short)
   * - 95:92
     - ``mem1_off_sel``
     - 4
     - address offset (short)
   * - 98:96
     - ``shf0_op``
     - 3
     - shift 0 operation
   * - 102:99
     - ``shf0_amt``
     - 4
     - shift 0 amount
   * - 107:103
     - ``shf0_sel``
     - 5
     - shift 0 operand
   * - 110:108
     - ``shf1_op``
     - 3
     - shift 1 operation
   * - 114:111
     - ``shf1_amt``
     - 4
     - shift 1 amount
   * - 119:115
     - ``shf1_sel``
     - 5
     - shift 1 operand
   * - 121:120
     - ``mul0_op``
     - 2
     - multiplier 0 operation
   * - 126:122
     - ``mul0_a_sel``
     - 5
     - multiplier 0 operand a
   * - 131:127
     - ``mul0_b_sel``
     - 5
     - multiplier 0 operand b
   * - 133:132
     - ``mul1_op``
     - 2
     - multiplier 1 operation
   * - 138:134
     - ``mul1_a_sel``
     - 5
     - multiplier 1 operand a
   * - 143:139
     - ``mul1_b_sel``
     - 5
     - multiplier 1 operand b
   * - 144+14k+3 : 144+14k
     - ``alu<k>_op``
     - 4
     - ALU cell k operation, k = 0 to 7
   * - 144+14k+8 : 144+14k+4
     - ``alu<k>_a_sel``
     - 5
     - ALU cell k operand a
   * - 144+14k+13 : 144+14k+9
     - ``alu<k>_b_sel``
     - 5
     - ALU cell k operand b

.. list-table:: ALU fields by cell
   :header-rows: 1

   * - k
     - ``op``
     - ``a_sel``
     - ``b_sel``
   * - 0
     - 147:144
     - 152:148
     - 157:153
   * - 1
     - 161:158
     - 166:162
     - 171:167
   * - 2
     - 175:172
     - 180:176
     - 185:181
   * - 3
     - 189:186
     - 194:190
     - 199:195
   * - 4
     - 203:200
     - 208:204
     - 213:209
   * - 5
     - 217:214
     - 222:218
     - 227:223
   * - 6
     - 231:228
     - 236:232
     - 241:237
   * - 7
     - 245:242
     - 250:246
     - 255:251

With 5-bit selects on all 33 operands the word would need 267 bits at N_ALU = 8. The eleven operands that rarely
need load data or accumulators (store I and Q, offsets, egress, AGC and the accumulator writes) take 4-bit short
selects, which brings the word to 256 bits.

ALU cell
~~~~~~~~

Operands ``a`` and ``b`` are 16-bit two's complement. The flags are Z (zero), N (negative) and V (overflow).

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Result
     - Flags
   * - 0
     - ``NOP``
     - holds
     - hold
   * - 1
     - ``ADD``
     - a + b, wrapped
     - Z and N of the result, V on signed overflow
   * - 2
     - ``SUB``
     - a - b, wrapped
     - Z and N of the result, V on signed overflow
   * - 3
     - ``ADDS``
     - a + b saturated to -32768 .. 32767
     - Z and N of the result, V when saturated
   * - 4
     - ``SUBS``
     - a - b saturated
     - Z and N of the result, V when saturated
   * - 5
     - ``AND``
     - a & b
     - Z and N of the result, V = 0
   * - 6
     - ``OR``
     - a | b
     - Z and N of the result, V = 0
   * - 7
     - ``XOR``
     - a ^ b
     - Z and N of the result, V = 0
   * - 8
     - ``MIN``
     - signed minimum
     - Z and N of the result, V = 0
   * - 9
     - ``MAX``
     - signed maximum
     - Z and N of the result, V = 0
   * - 10
     - ``ABS``
     - \|a\| saturated (0x8000 gives 0x7FFF)
     - Z and N of the result, V = (a == 0x8000)
   * - 11
     - ``CMP``
     - a - b, wrapped
     - Z = (a == b), N = (a < b signed), V = 0
   * - 12
     - ``SEL``
     - a if this cell's N flag before the step is set, else b
     - hold
   * - 13
     - ``MOV``
     - a
     - Z and N of the result, V = 0
   * - 14
     - ``HADD``
     - (a + b) >>> 1, computed in 17 bits
     - Z and N of the result, V = 0
   * - 15
     - ``HSUB``
     - (a - b) >>> 1, computed in 17 bits
     - Z and N of the result, V = 0

Multiplier cell
~~~~~~~~~~~~~~~

The multiplier takes its operands in step n and its result can be used from step n+2. The first stage holds the
crossbar, Booth encoding and half the reduction tree. The second holds the rest of the tree, the final adder and
rounding. The result register changes only two cycles after an issuing step, and a ``NOP`` step leaves it alone.
Issues in steps n and n+1 give the result of n at step n+2 and that of n+1 at step n+3.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Result
   * - 0
     - ``NOP``
     - no issue
   * - 1
     - ``MULR``
     - (a * b + 2^14) >>> 15, saturated to 16 bits (Q15, rounded)
   * - 2
     - ``MULL``
     - (a * b)[15:0]
   * - 3
     - ``MULH``
     - (a * b) >>> 15, saturated to 16 bits (Q15, truncated)

Shift cell
~~~~~~~~~~

The shift cell has one operand (``sel``) and an amount (``amt``, 0 to 15). Its result can be used from step n+1.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Result
   * - 0
     - ``NOP``
     - holds
   * - 1
     - ``SLL``
     - a << amt, 16 bits
   * - 2
     - ``SRL``
     - a >> amt, logical
   * - 3
     - ``SRA``
     - a >>> amt
   * - 4
     - ``CLS``
     - number of bits after the sign bit that equal it, 0 to 15 (0 and -1 give 15)
   * - 5
     - ``SLS``
     - a << amt, saturated to 16 bits signed
   * - 6
     - ``SRAR``
     - (a + (amt ? 1 << (amt - 1) : 0)) >>> amt, computed in 17 bits and taken to 16
   * - 7
     - ``NOP``
     - holds (reserved)

Memory-port cell
~~~~~~~~~~~~~~~~

The address space is 1,024 words. Address bits [9:8] select the bank and bits [7:0] the row. A word holds I in bits
[31:16] and Q in bits [15:0]. The offset ``off`` is the value of the short select ``mem<p>_off_sel``, of which the low
10 bits are used as an unsigned number, and ``imm`` is the 3-bit unsigned field.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Action
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``LOAD``
     - address = (base + off + imm) mod 1024. The load data can be used from step n+4 as I = word[31:16] and
       Q = word[15:0].
   * - 2
     - ``STORE``
     - the same address, word = {store I, store Q}. A load in step n+1 or later sees it.
   * - 3
     - ``SETBASE``
     - base = (off + imm) mod 1024, ``inc`` ignored

With ``inc`` set on a ``LOAD`` or ``STORE``, the base is incremented (mod 1024) after the address is formed, and the
next step uses the new base. Each port's load data register holds until that port's next load completes. Loads and
stores of step n both present their address to the bank in the cycle after step n executes. Accesses of different
steps therefore do not meet at a bank.

Accumulators and I/O fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write field k sets ``acc[acck_idx]`` to its short source when ``acck_en`` is set. The new value is visible from step
n+1.

A step with ``pop`` set takes the head of the landing buffer into the current-sample register, whose I and Q are
crossbar codes 14 and 15 from step n+1 on. The sample's slot bit is kept with it for the ``slot`` branch condition.
A step with ``egr_en`` set sends one egress word {egress I, egress Q}, and a step with ``agc_en`` set sends one AGC
word. Each leaves once, when its step executes, and a stall does not repeat it.

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Action
   * - 0
     - ``NEXT``
     - next step
   * - 1
     - ``BRANCH``
     - if the condition holds, PC = target. The branch is resolved at the end of its execute cycle, and the two steps
       fetched after it always execute (two delay slots).
   * - 2
     - ``LOOP0``
     - count0 = max(imm, 1) - 1, start0 = this step's address + 1, end0 = target
   * - 3
     - ``LOOP1``
     - the same for loop 1
   * - 4
     - ``HALT``
     - the tile goes idle after this step. The two steps fetched after it do not execute, memory accesses already
       issued complete and ``busy`` falls.
   * - 5 to 7
     - ``NEXT``
     - reserved

A loop body is the steps from start to end and runs imm times (imm = 0 counts as 1). The end is decided at fetch. When
the fetched PC equals end1 and count1 is not zero, count1 is decremented and the next PC is start1. Otherwise, when
the PC equals end0 and count0 is not zero, count0 is decremented and the next PC is start0. Otherwise the PC is
incremented and wraps at 64. A taken branch overrides both, and a loop end fetched in the cycle in which a branch is
taken does not spend its count. Loop 1 is therefore the inner loop. A loop whose count is zero is inactive. Loop
registers are written when the ``LOOP`` step executes, two cycles after its fetch, and the end must therefore be at
least the ``LOOP`` step's address + 3. The assembler rejects a shorter body. When a ``LOOP`` step executes in the cycle
in which its own loop's end is fetched, the new count, start and end are kept, while that fetch follows the old ones.

.. list-table:: Branch conditions (``seq_cond``)
   :header-rows: 1

   * - Bits 2:0
     - Condition
   * - 0
     - always
   * - 1
     - slot bit of the current sample (popped by an earlier step)
   * - 2, 3, 4
     - ALU 0 Z, N, V
   * - 5, 6, 7
     - ALU 1 Z, N, V

Bit 3 of ``seq_cond`` inverts the condition. A branch tests the flags as left by the steps before it. A flag set in
step n can be tested by a branch in step n+1.

Pipeline and result latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PC addresses the context SRAM in cycle t, the step register is loaded from the SRAM output at the end of cycle
t+1, and the step executes in cycle t+2. In the execute cycle the crossbar selects the operands and each cell
registers its result. Loop ends cost no cycle because they are decided at fetch.

.. list-table::
   :header-rows: 1

   * - Producer in step n
     - First step that sees the result
   * - ALU cell, shift cell, flags
     - n+1
   * - accumulator write, base write, pop
     - n+1
   * - multiplier cell
     - n+2
   * - load (address register, bank access, read register at the bank, retiming register at the crossbar)
     - n+4
   * - store
     - a load in step n+1
   * - taken branch
     - n+3 is the target (n+1 and n+2 execute)
   * - ``LOOP`` step
     - a loop end fetched at n+3 or later

Hazards
~~~~~~~

The tile has no interlocks besides the sample wait. The latencies above are exposed to the program, and the assembler
and the reference model follow them. The following need care:

* A step that reads a load result before step n+4 gets the previous load's data of that port.
* A step that reads a multiplier result at n+1 gets the result of an earlier issue.
* A branch on the slot bit of a popped sample must come at least one step after its pop, because the ``slot``
  condition reads the current sample.
* Result registers, flags, accumulators, bases and the current sample keep their values across a start. A program
  writes what it reads before reading it.
* Requests that meet on a bank, an address or an accumulator are resolved as listed in the interface document.

Samples, landing buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top pushes samples into a four-entry landing buffer in the tile, through the tile's input flops, and counts the
tile's credits. A tile starts with four credits. Each push takes one, and each pop returns one on ``smp_pop``. The
tile therefore knows at once whether a sample is waiting, with no round trip across its boundary. The landing buffer
cannot overflow, because the top pushes only against a credit and a credit comes back only after the pop that freed
its entry. Four credits cover a round trip of up to 32 cycles at one sample per eight cycles. While the tile is not
busy its landing buffer is held empty and pushes are discarded.

A step with ``pop`` set issues only when the landing buffer holds a sample. Until then the whole tile stalls. All
state of the step machine holds, including the PC, the step register, both multiplier stages, the load
address, read and retiming registers, the loop counters, accumulators, results, bases and flags. The SRAMs are not
enabled during a stall. Each SRAM output is captured in a hold register at the first stalled edge and used in its
place until the stall ends, because the fakeram output is undefined after an edge with its enable low. A stall never
changes the result of a program. The landing buffer keeps accepting pushes while the tile stalls.

The stall enable is a separate timing path, from the landing buffer's count and the step register's ``pop`` bit to
all clock gates and SRAM enables of the tile.

Start, halt and stop
~~~~~~~~~~~~~~~~~~~~

A one-cycle ``start`` sets the PC and the loop counters to zero and clears the step register and the pipeline valid
bits. ``busy`` is then high until a halt or a stop completes. The landing buffer is held empty until the start.

A ``HALT`` step returns the tile to idle after its issued memory accesses complete. A program halts only to be
reprogrammed. In sustained operation it runs on and follows the slot boundaries through the slot bit of its samples.

``stop`` returns the tile to idle from any step, including a sample wait. The tile issues no step from the first cycle
in which it sees ``stop``, lets the memory accesses already issued complete, then drops ``busy`` and empties its
landing buffer. The egress and AGC words of the steps that executed are sent.

Host access
~~~~~~~~~~~

The context SRAM and the banks are written and read through the ``cfg`` port only while the tile is idle. The tile
ignores ``cfg_valid`` while it is busy, and the top does not send it then. ``rst_n`` clears all registers of the tile
to zero and leaves the SRAM contents as they were.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite slave, 32 bits, one transfer at a time, carried into the core domain by a four-phase handshake
   * - ``csr``
     - ``clk``
     - control and status registers, sticky flags
   * - ``ctx_loader``
     - ``clk``
     - gathers a step word from ``CTX_DATA0`` to ``CTX_DATA7``, broadcasts context and bank writes to the tiles in
       ``MASK`` and reads from the tile in ``SELECT``
   * - ``master_seq``
     - ``clk``
     - the common time base (slot timer), the state of each tile, start and stop of the tiles, slot boundaries for
       the distributor
   * - ``distributor``
     - ``clk``
     - DFE input register, slot-start marks, a pipeline along the spine, one 16-sample elastic buffer per tile and
       credit-based delivery into the landing buffers
   * - ``egress_merge``
     - ``clk``
     - one 8-word FIFO per tile, round-robin arbiter, output and skid registers at the east edge
   * - ``agc_merge``
     - ``clk``
     - one 2-word FIFO per tile, round-robin arbiter, output register at the west edge
   * - ``reset_sync``, ``sync_2ff``
     - both
     - reset synchronizers and two-flop synchronizers of the handshake
   * - ``sram_256x32``, ``sram_64x256``, ``clock_gate``
     - ``clk``
     - wrappers of the fakeram macros and of ``ICGx1_ASAP7_75t_L`` (SE tied to ``scan_en``)

Time base and tile control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer in ``master_seq`` is the master of the common time base. When enabled it counts the cycle in the slot from 0
to ``SLOT_LEN`` and then the slot in the frame from 0 to ``SLOT_COUNT``. Cycle 0 of each slot is a slot boundary, and
so is the cycle in which the timer is restarted. The tiles keep no timer and see the time base only
through the slot bits of their samples.

``master_seq`` owns the state of each tile.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - idle
     - armed
     - an ``ARM`` write with the tile's bit set
   * - armed
     - running
     - a slot boundary, once the tile has been idle for at least 16 cycles and no loader access to it is in
       flight. The start pulse reaches all started tiles with equal latency.
   * - armed
     - idle
     - a ``STOP`` write with the tile's bit set
   * - running
     - idle
     - the tile's ``busy`` seen low after its start (halt), or a stop has completed

The 16 idle cycles make sure that all ``smp_pop`` pulses of the previous run have reached the top before the credits
are set to four again. Loader accesses are checked against the state in the cycle they issue, and an access to an
armed or running tile is refused. Each antenna delivers one sample per eight cycles and the workload uses all eight
steps, which leaves a running tile no spare cycle for a restart. Tiles therefore run continuously once started.

Distributor and slot-start marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DFE input register sits at the west end of the spine. A sample with tag t is meant for tile t. Marks are set at
the input, before any sample is discarded or dropped.

* A slot boundary sets ``pending``.
* The next sample with tag 0 while ``pending`` is set marks itself and sets a mark for each of tags 1 to 7, and
  ``pending`` is cleared.
* The next sample of each of tags 1 to 7 takes its tag's mark (slot bit 1) and clears it.

All eight antennas are therefore marked in one round, the first round that starts at or after the boundary. A slot
length of at least 64 cycles (``SLOT_LEN`` of 63) keeps eight full-rate rounds in each slot.

Samples for a tile that is not running are discarded. When a tile starts, its elastic buffer is emptied and its
credits are set to four. Delivery then begins with the tile's first sample whose mark was set at or after the
boundary at which the tile started, which is its sample of the first round opened at or after that boundary, and the
samples before it are discarded. A mark that is still set when the tile starts was set by a round opened before the
boundary. Its sample keeps the slot bit, which a running tile uses, but a started tile discards it. Every tile
started at one boundary therefore begins with the same round, also when the DFE pauses inside a round across the
boundary or across later boundaries. The path from the start to the first push must be at least as long as the path
of the start pulse to the tile, so that no push reaches a landing buffer that is still held empty. A sample that
finds its elastic buffer full is dropped and the tile's overflow flag is set. A dropped sample takes its mark with
it.

Egress and AGC
~~~~~~~~~~~~~~

The egress words of each tile go into an 8-word FIFO. A round-robin arbiter that starts after the last granted tile
moves one word per cycle into its own register, the arbiter register, which feeds the output register and a skid
register next to the pin at the east edge. ``egr_ready`` drives the enables of the output register and of the skid
register directly. With ``egr_ready`` low, up to 11 words of one tile wait (8 in its FIFO and one in each of the three
registers) before a word of that tile is dropped. The port then moves one word per cycle with a registered
output. The tiles see no backpressure. A tile word that finds its FIFO full is dropped and the tile's egress-drop flag
is set.

AGC words go through one 2-word FIFO per tile and a round-robin arbiter into the output register at the west edge. The
DFE takes all words, and a word that finds its FIFO full is dropped with the tile's AGC-drop flag set.

Host path
~~~~~~~~~

An AHB transfer that needs the core domain is carried by a four-phase request and acknowledge handshake through
two-flop synchronizers each way. The address, write data and direction are held stable while the request is high. The
address-phase decode of ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` feeds the address capture and
``ahb_hreadyout`` flops directly, because the data phase must know at once whether a transfer was taken. The loader
asks ``master_seq`` before each tile access, and ``master_seq`` withholds a tile's start while an access to it is in
flight.

Clocking
--------

Clock tree
~~~~~~~~~~

``clk`` enters at the south edge in the middle channel, rises to the centre of the spine and runs as a balanced trunk
along the spine with a tap at each tile column. Each tile's clock pin is a sink that carries the tile's insertion
delay from its timing view, and the top's registers are balanced to the tiles' registers. The tile ports are
registered on both sides of the boundary, and the skew between the levels only has to stay within the slack of a
boundary path. ``hclk`` enters at the north edge and feeds the AHB slave and its synchronizers in the middle of the
spine. A clock leaf whose register pins would exceed 45 ps at the slow corner on the placement estimate gets a
second driver in the tree stage, before routing, to keep every register clock pin inside the clock slew limit once
extracted. The clock nets are routed before the signals, global and detailed, on their own, and their wires are
held as fixed wiring while the signals are routed, so that the global router's rip-up and reroute in the congested
spine cannot move the trunk off its straight line. The timing views are written one corner per session.

Port timing and clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers (``at_mean_arrival`` in the SDC), not from
the clock pin. Counted from the pin, the insertion delay of the trunk to the west end would be added to each DFE
output path and would use up its budget. Chip integration must clock the DFE and the demapper with a latency that
matches this mean arrival. The latency is taken from the clock-tree run of the top, for the slow and the fast
corner, together with the port registers' spread about it.

The figures below come from the routed top with the routed tile's views and extracted parasitics (run top-vt-2,
the database that sign-off run top-signoff-6 judged). The earlier estimate on stand-in tile views (run top-cts-3)
read 534.3 ps at the slow corner and 332.2 ps at the fast corner.

.. list-table:: Clock latency at the top's registers (routed top, run top-vt-2)
   :header-rows: 1

   * - Corner
     - Mean latency from the ``clk`` pin
     - DFE port registers about the mean
     - Egress port registers about the mean
   * - slow
     - 502.6 ps
     - +2.5 to +10.9 ps
     - -7.3 to +3.0 ps
   * - fast
     - 301.1 ps
     - -1.4 to +7.4 ps
     - -9.4 to -3.4 ps

The tile SDC gives each tile data port an input and output delay of half the period. Inside the tile each input is
captured by a flop next to its pin, and each output comes from a flop next to its pin.

Crossings
~~~~~~~~~

The only crossings are the two reset synchronizers, the request and acknowledge of the AHB handshake with their held
buses, and the fabric side's copy of the core reset. The held buses (address, write data, direction, response and read
data) are bounded to one period of the receiving clock, which is shorter than the two-flop delay of the request that
qualifies them. Each crossing is listed with its scheme for the crossing check. No scan chain crosses a clock domain.

Test
----

All flops are mux-D scan flops. The tile has four chains. The top has four chains, three on ``clk`` and one on
``hclk``, and brings each of the 32 tile chains to a separate port, which gives 36 scan inputs and 36 scan outputs.

.. list-table::
   :header-rows: 1

   * - Top port bit
     - Chain
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - top chains on ``clk``
   * - ``scan_in[3]``, ``scan_out[3]``
     - top chain on ``hclk``
   * - ``scan_in[4+4t+k]``, ``scan_out[4+4t+k]``
     - chain k of ``u_tile<t>``

In the RTL the chains are not stitched yet. The top's ``scan_out[3:0]`` and the tiles' ``scan_out`` are tied low,
and the tile chains pass straight through the top. Clock gates are ICGs behind ``clock_gate`` with SE tied to
``scan_en``. The SRAMs, clock gates and synchronizers are reached only through their wrappers. The scan ports have a
4 ns input and output delay in shift. Chain lengths are set by the scan stage of the flow.

Floorplan
---------

The first tables of this section are the plan's estimates. The outlines are set from the placed runs, whose
derivations follow each estimate.

Tile outline
~~~~~~~~~~~~

The tile outline has a width to height of 1:1.2 at 48% utilization (standard cells, taps and macros over the core
area).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2, estimate)
   * - standard cells from synthesis
     - 3,300
   * - growth from scan to routing, 15%
     - 495
   * - hold buffers on the SRAM inputs
     - 160
   * - taps
     - 70
   * - cells and taps
     - about 4,030
   * - four ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 1,404
   * - one ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1,556
   * - total placed
     - about 6,990
   * - core area at 48%
     - about 14,560
   * - outline at 1:1.2
     - 110 x 132 um (14,520 um2)

The 110 um edge faces the spine and carries all 403 signal pins of the tile on M5, with M3 where needed. That edge
holds about 2,290 M5 tracks, and the pins use about one track in five. The context SRAM sits at the far edge, the four
banks stand two along each side edge, the crossbar and the cells fill the centre, the step register and decode lie
between the context SRAM and the crossbar, and the port registers line the spine edge. The kit's fakeram macros carry
all signal pins on one vertical M4 edge. Each macro is therefore placed in R0 or MY with that edge facing the tile's
interior, and none is rotated by 90 degrees. Signals route up to M6.

The floorplan script derives the outline from each netlist. For the N_ALU = 4 netlist (run tile-place-4) it gives
the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells
     - 3,043
   * - scan flops in place of plain flops (2,434 x 0.073 um2)
     - 177
   * - growth to routing, 2% (measured on the first placed tile)
     - 64
   * - hold buffers on the SRAM inputs (432 inputs, five BUFx2 each)
     - 157
   * - taps
     - 84
   * - macros
     - 2,961
   * - total
     - 6,486

Divided by 0.48 this is a core of 13,515 um2, or 106.1 x 127.3 um at 1:1.2. With a 1.08 um margin and the outline
snapped to 0.432 um in x and 0.54 um in y, the die is 108.432 x 129.600 um (core 106.272 x 127.440 um). The placed tile
is at 45.4% and the tile after its clock tree and hold repair at 47.7%. Banks 0 and 1 stand on the left edge in MY and
banks 2 and 3 on the right edge in R0, 14 um above the core's bottom, with 2.16 um between the two banks of a side.
The lowest pin of a bank lies 0.048 um above its edge, and banks stacked without a gap left two M4 spacing markers
that the router could not clear. The gap is a whole number of M4 tracks (0.048 um) and rows (0.27 um), because a gap
of 1.08 um put the upper bank's pins between M4 tracks, where the router found no path to them.

Top outline
~~~~~~~~~~~

The top is two rows of four tiles around a central spine. The north row (``u_tile0`` to ``u_tile3``) is placed in R0
with its pins down, and the south row (``u_tile4`` to ``u_tile7``) in MX with its pins up. The channels between tile
columns are at most 12 um wide and hold only routing, power, taps and fill. All top logic sits in the spine.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Estimate
   * - die width
     - four tiles of 110 um and three channels of 12 um
     - 476 um
   * - die height
     - two tiles of 132 um and a spine of 30 um
     - 294 um
   * - spine area
     - 476 x 30 um
     - 14,280 um2
   * - top logic
     - 16,500 cells at the tile's 0.14 um2 per cell
     - about 2,400 um2

The placed runs set the die from the tile's abstract. The column pitch is the tile width plus 12 um, rounded down to
the 0.432 um grid that keeps the tiles' M3 and M5 pins on the top's tracks, which gives channels of 11.664 um. The
spine is 40 um rounded up to whole rows (40.230 um, 133 rows). On the 108.432 x 129.600 um tile the die is
468.720 x 299.430 um (run top-place-9).

The spine is taller than the estimate because the top has about 2.1 times the planned cells (34,815 from the first
synthesis, 34,768 without FSM recoding, about 40,000 after the clock tree and repair), most of them in the flop-array FIFOs. On a 30.240 um spine its rows
were 55.8% full, and the detailed router's first pass left 31,462 markers (run top-route-3). A first pass on the
west quarter of that placement put three quarters of its markers on M2 and M3 (run top-route-quarter). At 40.230 um the rows are 39.8% full after the clock tree (run top-cts-6).

The DFE input register and the AGC output register sit at the west end of the spine, and the egress registers at the
east end. The elastic buffers, egress FIFOs and loader pipeline registers sit by each tile column's pins. The AHB
slave, CSR, loader and timer sit in the middle of the spine. Top signals route on M2 to M7 and reach the north and
south pins on M7 over the tiles. M8 and M9 carry power only.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``dfe_in_*``, ``dfe_agc_*``, at the west end of the spine
     - 56
   * - east
     - ``egr_*``, at the east end of the spine
     - 37
   * - north
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en`` and the top's own scan ports in the middle, the scan ports of
       each tile near its column, all evenly spread over the edge
     - 189
   * - south
     - ``clk``, ``rst_n``, in the middle channel
     - 2

Each DFE and egress input goes straight to a flop, and each output comes straight from a flop, within 20 um of its
pin. The exception is ``egr_ready``, which drives the enables of the egress output and skid registers. No cell row
lies within 20 um of the AHB, scan and reset pins, because the tiles reach the north and south edges. Their registers
sit in the spine, about 140 um away over the tiles on M7.

Timing budgets
--------------

Step loop
~~~~~~~~~

The step loop is one cycle from a result register through the crossbar and one ALU operation back into a result
register. Any result must reach any operand across the tile, with the multiplier results and the load data on the same
crossbar, while the grid straps take part of M5 and M6.

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Slow corner (ps, estimate)
   * - clock to Q of the result register
     - 45
   * - crossbar, 28 to 1
     - 180
   * - wire across the datapath, about 60 um
     - 60
   * - 16-bit ALU and result select
     - 250
   * - setup
     - 25
   * - uncertainty
     - 30
   * - OCV, 5% of the data path
     - 30
   * - total of 1017 ps
     - 620

About 400 ps is left for detours around the straps and for the select decode. The multiplier stages and the load
pipeline each hold less than one loop. Their paths carry a 10% derate because the SRAMs have only a typical view, and
their 50 ps hold time needs buffers on their inputs at the fast corner. LVT is the base flavour. SLVT is used on
critical paths, for no more than 28% of the cells.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
     - Left inside, before uncertainty
   * - DFE (``dfe_*``)
     - 660 ps (65%)
     - 357 ps
   * - egress (``egr_*``)
     - 460 ps
     - 557 ps
   * - AHB-Lite (``ahb_*``, on ``hclk``)
     - 1.1 ns
     - 1.4 ns
   * - scan, in shift
     - 4 ns
     - 6 ns

Each port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table:: DFE port paths at the slow corner
   :header-rows: 1

   * - Part (ps, estimate)
     - Input to register
     - Register to output
   * - outside the block, from the mean clock arrival
     - 660
     - 660
   * - uncertainty
     - 30
     - 30
   * - spread of the port registers about the mean arrival
     - 30
     - 30
   * - clock to Q
     -
     - 45
   * - pin, driver or output buffer and up to 20 um of wire
     - 35
     - 40
   * - setup
     - 25
     -
   * - OCV
     - 5
     - 5
   * - slack of 1017 ps
     - 232
     - 207

These slacks hold only because the budgets count from the mean arrival. The distributor's pipeline to the spine and
the elastic buffers are register to register and do not share this budget.

The AHB registers sit in the spine about 140 um from their pins, and the 1.3 ns left on ``hclk`` after the 1.1 ns
budget and the uncertainty covers that wire on M7 and the address-phase decode.

Power grid and IR drop
----------------------

The design has one supply, VDD and VSS, fed from bumps on a 50 um pitch over the whole top with VDD and VSS
alternating in a checkerboard. Each tile has its own grid up to M6, and its M6 straps are its supply pins. The top's
M7 straps join the tiles' M6 straps and the spine's grid, and M8 and M9, which carry power only, bring the current
down from the bump pads. The drops of the two levels add, and the limit is held per rail at each tile instance.

.. list-table:: IR budget, static drop of each rail
   :header-rows: 1

   * - Item
     - Drop
   * - limit at 1.25 times the peak workload's power
     - 3.0%
   * - the same at the workload's power (static drop scales with current)
     - 2.4%
   * - share of the tile (``ir_drop_pct`` of the tile)
     - 0.4%
   * - share of the top, which has the power-only layers
     - 2.0%

In the grid tables widths and pitches are in um, and a pitch is that of one net. A position is the centre line of
the first strap of each net, measured from the lower left corner of the level's die. The widths, pitches and offsets
are those set in the scripts named. The positions were read from the grid databases of rebuild-1, whose grid stages
are those of the signed-off builds.

Tile grid
~~~~~~~~~

``flow/tile_pdn.tcl`` draws the tile grid with the strap settings of ``flow/tile_setup.tcl``. The M5 and M6 straps
run in pairs, VSS first, each pair 5.4 um from the next and its first VSS strap 2.7 um from the core edge.

.. list-table:: Tile grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - First VSS, VDD
     - Use
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - on the row edges
     - rails of the standard cell rows
   * - M2
     - horizontal
     - 0.018
     - 0.54
     - on the M1 rails
     - second rail, joined to M1 along its length and to M5 at every strap
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 3.780, 3.972
     - core straps, cut around the SRAMs
   * - M5 over each SRAM
     - vertical
     - 0.12
     - 2.16
     - 0.5 from the macro's edge
     - macro grid, joined to the M4 supply rails of the macro and to M6
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 3.780, 4.164
     - core straps, 24 of each net, which are the tile's supply pins

The tile grid sets no cut pitch of its own, so its via arrays use the default. An M5 strap meets M6 through arrays of
two V5 cuts. The M5 pitch is set by the M1 rail, which with straps at 10.8 um would have taken an estimated 0.7 mV and
its via stacks 0.5 mV of the tile's 2.8 mV. The macro grid spreads a bank's 2 mW over four strap pairs. With M6 straps
at 10.8 um, 97 cells dropped more than 2.8 mV in the placed tile (run tile-grid-1), and at 5.4 um 30 cells did, all
beside two clock gates that drove several hundred flops before the clock tree (run tile-grid-2). The first sign-off of
the routed tile (tile-final-2) read 0.891% on VDD at the SRAM clock buffers at the left row ends, which drew over
3.5 um of M1 rail to the first M5 pair, and found 38 V1.S.3 markers at the rail vias. The M2 rails halve the rail
resistance and give the rail vias an end cap, and were added for both. The final grid drops 0.326% on VDD (2.28 mV)
and 0.311% on VSS (2.18 mV) at the tile's 19.56 mW (tile-final-4, the same in tile-final-5), which was taken over the
whole workload run. On the sustained run's measured window the tile takes 22.63 mW and the grid drops 0.348% on VDD
(2.44 mV) and 0.334% on VSS (2.34 mV) (tile-final-13).

Top grid
~~~~~~~~

``flow/top_pdn.tcl`` draws the top grid. The M7, M8 and M9 widths, pitches and the M7 offset are the ``TOP_M7_*``,
``TOP_M8_*`` and ``TOP_M9_*`` settings of ``flow/top.mk``. The M8 and M9 straps are aligned to the bump rows and
columns, so that two or three straps of each net lie under every pad.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - First VDD, VSS
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - on the row edges
     - rails of the spine rows
   * - M5
     - vertical
     - 0.12
     - 10.8
     - 1.500, 6.900
     - spine and channels, cut away over the tiles
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 1.500, 6.900
     - spine and channels, cut away over the tiles
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 2.000, 4.700
     - whole die, joined to every tile M6 strap that it crosses. The north and south pins stand in its gaps.
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - 3.408, 6.533
     - whole die, power only
   * - M9
     - vertical
     - 2.0
     - 6.25
     - 6.794, 3.669
     - whole die, power only, under the bump pads

.. list-table:: Top via arrays
   :header-rows: 1

   * - Cut layer
     - Layers joined
     - Cut pitch (um)
     - Array at a strap crossing
   * - V6
     - M6 to M7, in the spine and on every tile's M6 straps
     - 0.078, set in the script
     - 4 x 7 cuts
   * - V7
     - M7 to M8
     - 0.078, the default
     - 26 x 7 cuts
   * - V8
     - M8 to M9
     - 0.114, set in the script
     - 17 x 18 cuts

The V6 and V8 pitches are wider than the default to meet the deck's cut spacing. V1 to V5 in the spine use the
default.

The straps were sized by static drop runs on the floorplanned grid, fed only at the bumps, with each tile drawing 1.25
times an estimated 33 mW (41.2 mW). The run script is ``flow/top_grid_drop.tcl`` (``make top-grid-drop``), with the
supply, tile power and scale of ``flow/top.mk``. The top's share is 2.5% at these currents. The first grid (M7 at
10.8 um, M8 and M9 of 2 um at 12.5 um, run top-grid-1) dropped 2.52% on VDD and 2.98% on VSS. M7 cannot be wider than
0.544 um and M8 than 2.0 um, so both were made denser, and M9 at 2 um and 6.25 um gave the most even pair of rails.
The grid of the table dropped 2.10% on VDD and 1.96% on VSS on the tile's early abstract (run top-grid-2). The runs on
the placed tile's abstract with the bump pads as sources, on the 40 um spine and on the slotted pads set the final
figures.

.. list-table:: Drop runs on the final grid, at the tile instances, at 1.25 times 33 mW a tile
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - top-grid-3
     - 60 bump pads as sources, placed tile's abstract
     - 1.23%
     - 1.40%
   * - top-grid-4
     - 40 um spine (die 468.720 x 299.430 um)
     - 1.23%
     - 1.40%
   * - top-grid-5
     - slotted bump pads
     - 1.19%
     - 1.40%

On the top of rebuild-5, with each tile at the 22.63 mW of its own run, the worst drop at the workload's power is
0.77% on VDD and 0.83% on VSS against the top's 2.0% (top-signoff-10).

Bump pads and IR sources
~~~~~~~~~~~~~~~~~~~~~~~~

The grid stage places 10 x 6 bumps on a 50 um pitch centred on the die, the first at (9.360, 24.720) um, with VDD
where the column and row numbers add up to an even number. That gives 30 bumps of each net. Each bump lands on a pad,
a 16 um square of M9 drawn as three 3 um bars across it in x, at its centre line and 6 um to either side, joined by
the net's own M9 straps that run through it. The kit's stream map has no pad layer above M9, and a solid 16 um square
broke M9's maximum width (M9.W.5, 51 markers in top-signoff-3), so the pads are slotted (run top-grid-5). Straps of
the other net are cut 2 um clear of the square together with their V8 cuts, and a piece left without a cut is
dropped. A bar that would end less than 1 um short of a strap of its own net is drawn on into that strap (M9.S.8).

Each pad feeds the grid at nine IR source points on its bars, at its centre and 6 um apart in x and y, which gives
270 points of each net. ``flow/top_pdn.tcl`` writes them to ``build/cgra_top/bumps.toml`` and the pad centres to
``bumps_VDD.vsrc`` and ``bumps_VSS.vsrc`` beside it. ``scripts/top_back_bumps.py`` (``make top-bumps``) writes the
same list from the die size (``TOP_DIE`` in ``flow/top_back.mk``) to ``signoff/cgra_top.bumps.toml``, which the
sign-off configuration includes. The two lists must be equal, and they were on rebuild-1.

Static drop per tile instance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/own_ir.py`` (``make own-ir``) adds the worst drop at each tile instance's pins in the top's sign-off run
to the worst drop in the tile's own sign-off run, scales the sum by 1.25 and holds it to 3% of 0.7 V for each rail.
All instances carry the figure of the tile's one run. Both runs take the power of the sustained workload's measured
window. On run rebuild-5 (the top's sign-off run top-signoff-10 and the tile's run tile-final-13) the check passed
with a worst sum of 1.45%, at ``u_tile1`` on VSS (own-checks-9); each part below is the check's millivolts times
1.25, rounded.

.. list-table:: Static drop per tile instance at 1.25 times the workload's power, % of 0.7 V (run rebuild-5)
   :header-rows: 1

   * - Instance
     - VDD, top at the pins
     - VDD, tile
     - VDD, sum
     - VSS, top at the pins
     - VSS, tile
     - VSS, sum
   * - ``u_tile0``
     - 0.74
     - 0.44
     - 1.17
     - 0.74
     - 0.42
     - 1.16
   * - ``u_tile1``
     - 0.71
     - 0.44
     - 1.15
     - 1.03
     - 0.42
     - 1.45
   * - ``u_tile2``
     - 0.83
     - 0.44
     - 1.27
     - 0.93
     - 0.42
     - 1.35
   * - ``u_tile3``
     - 0.89
     - 0.44
     - 1.32
     - 0.54
     - 0.42
     - 0.96
   * - ``u_tile4``
     - 0.86
     - 0.44
     - 1.29
     - 0.61
     - 0.42
     - 1.03
   * - ``u_tile5``
     - 0.79
     - 0.44
     - 1.23
     - 0.96
     - 0.42
     - 1.38
   * - ``u_tile6``
     - 0.76
     - 0.44
     - 1.20
     - 1.00
     - 0.42
     - 1.42
   * - ``u_tile7``
     - 0.78
     - 0.44
     - 1.21
     - 0.66
     - 0.42
     - 1.08

SRAM power
~~~~~~~~~~

For power and IR the SRAMs count 2 mW per bank and 5 mW per context macro at full rate, 13 mW per tile and 104 mW
for the array. The kit's fakeram Liberty files carry a placeholder clock energy of about 2.6 mW per macro at this
clock, which would be counted on top. The flow therefore makes a run-time copy of each fakeram Liberty file under
``build/`` with its power groups removed and its timing unchanged, and the flow and sign-off read that copy. The
peak workload is the testbench's sustained run (``+test=workload``), with all eight tiles equalizing and both
multipliers and both memory ports busy in each step. The power of the logic is taken from the measured window of
that run on the final netlist. The SRAM figures are estimates, and so are the power and drop figures that include
them.

Size
----

.. list-table:: Tile cells by unit (estimate at N_ALU = 6)
   :header-rows: 1

   * - Unit
     - Cells
   * - crossbar (29 operands of 16 bits, up to 28 sources)
     - 9,000
   * - ALU cells (6)
     - 3,600
   * - multiplier cells (2)
     - 3,400
   * - shift and memory-port cells
     - 1,600
   * - accumulators, step register and decode
     - 2,400
   * - sequencer, port registers, clock gates
     - 3,000
   * - total
     - 23,000

The top's logic is estimated at 16,500 cells, of which the elastic buffers take about 7,000. The design then has about
39,500 unique cells, and about 200,000 cells and 40 SRAM macros as placed. Each ALU cell costs about 600 cells and its
two operand selects about 600 more. N_ALU therefore moves the tile by about 1,200 cells per ALU cell. N_ALU is set at
the first synthesis, within 4 to 8, to bring the tile nearest 23,000 cells. The workload program uses ALU cells 0 to 3
only, and its throughput holds across the range. The count per unit of the first synthesis is kept in ``runs/``.

The synthesis with the project's delay-driven ABC script gave these tile counts. N_ALU is therefore 4.

.. list-table:: Synthesized tile cells against N_ALU
   :header-rows: 1

   * - N_ALU
     - Cells
     - Cells without buffers and ties
   * - 4
     - 25,586
     - 22,359
   * - 5
     - 27,597
     - 24,179
   * - 6
     - 29,692
     - 25,874
   * - 7
     - 32,459
     - 28,073
   * - 8
     - 35,040
     - 30,476

The top's own logic synthesizes to 34,768 cells (34,815 with Yosys's FSM recoding, which the flow no longer
uses), twice its estimate. The FIFOs (eight 16-entry elastic buffers, eight
8-word egress FIFOs and eight 2-word AGC FIFOs) are flop arrays with a clock gate on every entry and take 22,200 of
them.

Verification
------------

An untimed reference model of the tile's step machine and of the top's data paths produces the expected streams for
each test case. The self-checking testbench ``cgra_tb`` drives the top only through its ports and selects a run with
``+test=NAME``, or with several names separated by commas, which run in turn in one simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - 22 slots of 960 cycles with all eight tiles equalizing and one sample in every cycle across the slot
       boundaries, the throughput figure, the power window and all flags clear
   * - ``+test=host``
     - registers, context broadcast, bank load and readback, every ERROR case, IDLE and BUSY transfers, back-to-back
       NONSEQ transfers under an AHB-Lite protocol monitor
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic and at each offset of a handshake, and an access in the first cycle after
   * - ``+test=reset_host``
     - ``hresetn`` alone in mid-traffic and at every offset of a handshake, and an access in the first cycle after the
       pin rises
   * - ``+test=egress``
     - random single-cycle ``egr_ready`` drops with a scoreboard for loss and repeats, and one word per cycle with
       ``egr_ready`` high
   * - ``+test=stall``
     - multiplies and loads in each step with the sample withheld 1 to 7 cycles, and a discard loop with the buffer
       empty and with a backlog
   * - ``+test=sequencer,bank``
     - loops, branches and delay slots, halt, flags, and a program that reads the sample late in its body; bank
       conflicts, a store and a load on one address, load-use at four steps
   * - ``+test=agc``
     - AGC words from all tiles, a full FIFO and its drop flag, and about 3,000 cycles of contending tiles in which
       every word at ``dfe_agc_*`` is checked against the round-robin order and the drops of the interface
       document's arbitration table
   * - ``+test=lifecycle``
     - context and bank writes from 8 cycles before to 8 after a slot start, slot marks at all eight timer phases,
       restart after a halt with leftover samples, ``STOP`` from any step and from a sample wait
   * - ``+test=start_pause``
     - idle tiles started at a boundary across which the DFE pauses inside a round, after each of tags 0 to 6, with
       marks up to 200 cycles old, the next round held across a second boundary, and tiles running across the
       pause, which keep their slot bits
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random programs against the model

The workload prints ``FIGURE samples_per_kcycle N``, which is the number of samples taken at the DFE input and
delivered equalized at egress per 1,000 cycles of its measured window. The window holds the whole slots after the
first slot of the stream, and the DFE sends one sample in every cycle of it. The run prints the window as ``FIGURE
power_from_ns`` and ``FIGURE power_to_ns`` in ns of simulation time, and power and IR take the activity of that
window (``[power]`` in both sign-off configurations, held to the printed figures by
``scripts/check_power_window.py`` in CI). The goal is 1000.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit d679b88. The one change since is commit a84ab3a in the distributor, for the start
alignment of tiles after a round that pauses across their start boundary, with ``+test=start_pause`` as its failing
test. The tile's RTL is unchanged. From the freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and its commit names that reason. Coverage of lines and branches is part of CI from the freeze on.

References
----------

* *Multi-core Architectures with Coarse-grained Dynamically Reconfigurable Processors for Broadband Access
  Technologies*, thesis. Section 3.4.1 (instruction cells, steps and the reconfiguration rate controller) and
  Section 4.2 (master-slave multi-core architecture).
* *A Novel MPSoC and Control Architecture for Multi-Standard RF Transceivers*, article. Section III-C (on-chip
  synchronization through a common time base with a global timer as master).
