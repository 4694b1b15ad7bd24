Chocorua-CGRA interface
=======================

The top ``cgra_top`` takes one DFE sample per cycle, returns AGC words to the DFE, sends equalized words to the
demapper and is programmed over AHB-Lite. Each of its eight ``cgra_tile`` instances is reached only through the top.
This document gives what is seen at the ports of both levels and in the register map, and the outcome wherever
requests can meet on one address or resource. The behaviour of the cells and units is given in the Chocorua-CGRA
specification.

Top ports
---------

Each ``clk`` port is registered next to its pin, except ``egr_ready``, which drives the enables of the egress output
and skid registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1017.25 ps
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - none
     - AHB reset, active low, asynchronous at the pin
   * - ``dfe_in_data``
     - in
     - 32
     - ``clk``
     - sample, I in [31:16] and Q in [15:0]
   * - ``dfe_in_tag``
     - in
     - 3
     - ``clk``
     - antenna of the sample, which is the index of its tile
   * - ``dfe_in_valid``
     - in
     - 1
     - ``clk``
     - a sample is offered in this cycle
   * - ``dfe_agc_data``
     - out
     - 16
     - ``clk``
     - AGC word
   * - ``dfe_agc_tag``
     - out
     - 3
     - ``clk``
     - tile that sent the AGC word
   * - ``dfe_agc_valid``
     - out
     - 1
     - ``clk``
     - one cycle for each AGC word
   * - ``egr_data``
     - out
     - 32
     - ``clk``
     - egress word, I in [31:16] and Q in [15:0]
   * - ``egr_tag``
     - out
     - 3
     - ``clk``
     - tile that sent the egress word
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - an egress word is offered
   * - ``egr_ready``
     - in
     - 1
     - ``clk``
     - the demapper takes the offered word
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - byte address, bits [15:0] decoded, bits [31:16] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 (word) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - ignored, each transfer is served as a single transfer
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``ahb_hmastlock``
     - in
     - 1
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data, valid in the last cycle of an OKAY read
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, 0 in function mode, also the SE of the clock gates
   * - ``scan_in``
     - in
     - 36
     - chain's clock
     - scan chain inputs, bit map in the specification's test section
   * - ``scan_out``
     - out
     - 36
     - chain's clock
     - scan chain outputs

Streams
-------

DFE input
~~~~~~~~~

A sample is taken at each rising edge of ``clk`` with ``dfe_in_valid`` high. There is no backpressure, and gaps are
allowed anywhere. The slot-start marks assume that the DFE sends the antennas in rounds of tags 0 to 7, because a
round is opened by its tag-0 sample. A sample for a tile that is not running is discarded without a flag. A started
tile's delivery begins with the first round opened at or after the boundary at which it started, and the samples
before it are discarded without a flag, also those of a round opened before the boundary whose later samples arrive
after it.

Egress
~~~~~~

A word moves at each rising edge of ``clk`` at which ``egr_valid`` and ``egr_ready`` are both high. ``egr_valid``
stays high and ``egr_data`` and ``egr_tag`` hold until the word is taken. ``egr_ready`` may change in any cycle, and
one word moves in each cycle in which it is high and a word is waiting. The words of one tile leave in the order that
tile sent them.

AGC output
~~~~~~~~~~

``dfe_agc_valid`` is high for one cycle per word, with ``dfe_agc_data`` and ``dfe_agc_tag`` valid in that cycle. The
DFE takes all words. The words of one tile leave in the order that tile sent them.

AHB-Lite
--------

Transfers and responses
~~~~~~~~~~~~~~~~~~~~~~~

The slave takes an address phase at a rising edge of ``hclk`` with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
high. Only 32-bit word transfers are served. IDLE and BUSY transfers get a zero-wait OKAY. Each NONSEQ or SEQ
transfer is carried into the core domain by the handshake below, and ``ahb_hreadyout`` is low from the start of its
data phase until the response. The response is OKAY, with ``ahb_hreadyout`` high for one cycle, or the two-cycle ERROR
response, with ``ahb_hresp`` high first with ``ahb_hreadyout`` low and then with it high. An ERROR changes nothing in
the design. SEQ transfers are served like NONSEQ ones, one at a time.

The number of wait states is not fixed. A transfer ends within 32 ``hclk`` cycles of its address phase unless a reset
is asserted during it or it waits for a handshake left over from an ``hresetn``.

.. list-table:: ERROR responses
   :header-rows: 1

   * - Transfer
     - Response
   * - ``ahb_hsize`` other than 3'b010
     - ERROR
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - address not in the register map
     - ERROR
   * - write to a read-only register (``INFO``, ``TIMER``, ``STATE``) or to the ``CTX_READ`` window
     - ERROR
   * - read of a write-only register (``STOP``, ``CTX_WRITE``)
     - ERROR
   * - ``CTX_WRITE`` or ``BANK`` write while a tile in ``MASK`` is armed or running
     - ERROR, no tile is written
   * - ``BANK`` or ``CTX_READ`` read while the tile in ``SELECT`` is armed or running
     - ERROR
   * - any transfer while the slave's synchronized copy of the core reset is asserted
     - ERROR, refused before the request is raised
   * - a transfer whose request is still high when the core leaves reset, and whose access was not made or
       committed before the reset
     - ERROR, the access is not made after the reset
   * - a transfer whose request is still high when the core leaves reset, and whose access was made or committed
       before the reset
     - the response of that access (OKAY with its read data), given after the reset

A ``CTX_WRITE`` or ``BANK`` write with ``MASK`` zero gets OKAY and writes nothing. Register accesses to ``ARM``,
``STOP`` and the other control registers are served whatever the state of the tiles.

Handshake across clocks
~~~~~~~~~~~~~~~~~~~~~~~

The handshake has four phases.

1. The slave holds the address, direction and write data stable and raises the request.
2. The core side sees the request through two flops, makes the access and raises the acknowledge with the response
   and the read data, which it holds stable.
3. The slave sees the acknowledge through two flops, ends the data phase with the response and drops the request.
4. The core side sees the request low and drops the acknowledge. The slave raises no new request until it has seen the
   acknowledge low.

The slave's copy of the core reset is taken from the core's synchronized reset through two flops. It therefore does
not show the core out of reset before the core is.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Each reset must be asserted for at least 10 ns. What each reset does to the design is given in the specification. The
AHB port sees the following.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome at the AHB port
   * - ``hresetn`` low
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, no transfer is taken. The master must drive IDLE while
       ``hresetn`` is low, as AHB-Lite requires.
   * - transfer in the first cycle after ``hresetn`` rises
     - taken. ``ahb_hreadyout`` stays low until the slave's reset has ended and any handshake from before the reset
       has finished, then the transfer is served normally.
   * - ``hresetn`` during a handshake
     - the transfer is abandoned. The core side completes the handshake, and the access may or may not have been made.
   * - ``rst_n`` low, ``hresetn`` high
     - each NONSEQ or SEQ transfer gets ERROR. A transfer whose request was raised before the slave's copy of the
       core reset was asserted is handled as a handshake during ``rst_n``.
   * - transfer within 4 ``hclk`` cycles after ``rst_n`` rises, including the first cycle
     - either ERROR with no effect or served normally, and the response always matches the effect. From the fifth
       ``hclk`` cycle on, transfers are served normally.
   * - ``rst_n`` during a handshake
     - the transfer ends with OKAY if the slave had already seen the acknowledge. Otherwise its data phase waits
       through the reset and ends with ERROR. If the core had made the access before the reset, a register write is
       undone by the reset, but a ``BANK`` or ``CTX_WRITE`` write stays in the SRAM.
   * - both resets together
     - as ``hresetn`` low, and no handshake is left over

During ``rst_n`` the DFE input is ignored, ``egr_valid`` and ``dfe_agc_valid`` are low and ``egr_ready`` is ignored.

Register map
------------

Offsets are bytes in ``ahb_haddr[15:0]``. Unused bits read as zero and ignore writes. An address not listed is
unmapped. The registers are in the core domain, and a read returns the value at the time the core side makes the
access.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``INFO``
     - RO
     - constant
     - [7:0] tiles (8), [15:8] N_ALU, [23:16] context depth (64). 0x00400608 at N_ALU = 6.
   * - 0x0004
     - ``TIMER_CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x0008
     - ``SLOT_LEN``
     - RW
     - 0x3FF
     - [15:0] slot length minus 1, in ``clk`` cycles
   * - 0x000C
     - ``SLOT_COUNT``
     - RW
     - 0
     - [7:0] slots per frame minus 1
   * - 0x0010
     - ``TIMER``
     - RO
     - 0
     - [15:0] cycle in the slot, [23:16] slot in the frame
   * - 0x0014
     - ``ARM``
     - RW
     - 0
     - [7:0] one bit per tile. Write 1 arms an idle tile. Read gives the armed tiles.
   * - 0x0018
     - ``STOP``
     - WO
     -
     - [7:0] one bit per tile. Write 1 stops a running tile or disarms an armed one.
   * - 0x001C
     - ``STATE``
     - RO
     - 0
     - [2t+1:2t] state of tile t
   * - 0x0020
     - ``FLAGS``
     - RW1C
     - 0
     - [7:0] sample overflow, [15:8] egress drop, [23:16] bank conflict, [31:24] AGC drop, bit t of each for tile t
   * - 0x0024
     - ``MASK``
     - RW
     - 0
     - [7:0] tiles written by ``CTX_WRITE`` and ``BANK`` writes
   * - 0x0028
     - ``SELECT``
     - RW
     - 0
     - [2:0] tile read by ``BANK`` and ``CTX_READ`` reads
   * - 0x0040 + 4k
     - ``CTX_DATA0`` to ``CTX_DATA7``
     - RW
     - 0
     - [31:0] bits [32k+31:32k] of the gathered step word
   * - 0x0060
     - ``CTX_WRITE``
     - WO
     -
     - [5:0] step that receives the gathered word in each tile in ``MASK``
   * - 0x1000 to 0x1FFC
     - ``BANK``
     - RW
     - not reset
     - [31:0] bank word ``ahb_haddr[11:2]``, written to each tile in ``MASK``, read from tile ``SELECT``
   * - 0x2000 to 0x27FC
     - ``CTX_READ``
     - RO
     - not reset
     - [31:0] slice ``ahb_haddr[4:2]`` (slice 0 is bits 31:0) of step ``ahb_haddr[10:5]`` of tile ``SELECT``

Timer
~~~~~

Writing 1 to ``TIMER_CTRL.enable`` while it is 0 restarts the timer at cycle 0 of slot 0, which is a slot boundary.
Writing 1 while it is 1 has no effect. Writing 0 stops the timer, which holds its value and makes no boundary until it
is enabled again. ``SLOT_LEN`` and ``SLOT_COUNT`` should be written while the timer is stopped. A write while it runs
takes effect in the slot under way. A length that the slot has already passed ends it at once. A ``SLOT_LEN`` below
63 acts as 63 and reads back as written.

Tile states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``STATE`` value
     - Meaning
   * - 0
     - idle
   * - 1
     - armed, waiting for a slot boundary
   * - 2
     - running, until its halt or stop has completed
   * - 3
     - never read

An armed tile starts at the first slot boundary at which it has been idle for at least 16 cycles and no loader
access to it is in flight. Writing 1 to a tile's ``ARM`` bit while it is armed or running has no effect and
gets OKAY. Writing 1 to a tile's ``STOP`` bit while it is idle has no effect.

Flags
~~~~~

A ``FLAGS`` bit is set by its event and stays set until a write with 1 in that bit clears it. Writing 0 has no effect.
The bank-conflict bit of tile t is set by each pulse of that tile's ``err``.

Context and bank access
~~~~~~~~~~~~~~~~~~~~~~~

A step word is written by writing ``CTX_DATA0`` to ``CTX_DATA7`` and then the step number to ``CTX_WRITE``. The
gathered word keeps its value, and words that differ in a few slices need only those slices written again. Bank words
are written to the same word of each tile in ``MASK`` and read from the tile in ``SELECT``. The SRAM contents are not
changed by either reset.

Tile ports
----------

All tile ports are synchronous to ``clk``. Each input is captured by a flop next to its pin and each output comes
from a flop next to its pin. The ports are listed in the module's order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronized by the top and used synchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the SE of the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - ``start``
     - in
     - 1
     - one-cycle pulse, start the program at PC 0
   * - ``stop``
     - in
     - 1
     - level or pulse, return to idle from any step
   * - ``busy``
     - out
     - 1
     - the tile is running, from its start until its halt or stop has completed
   * - ``err``
     - out
     - 1
     - one-cycle pulse for each bank conflict
   * - ``smp_valid``
     - in
     - 1
     - push one sample into the landing buffer
   * - ``smp_slot``
     - in
     - 1
     - slot bit of the pushed sample
   * - ``smp_data``
     - in
     - 32
     - pushed sample, I in [31:16] and Q in [15:0]
   * - ``smp_pop``
     - out
     - 1
     - one-cycle pulse for each pop, which returns one credit
   * - ``out_valid``
     - out
     - 1
     - one-cycle egress word valid
   * - ``out_data``
     - out
     - 32
     - egress word, I in [31:16] and Q in [15:0]
   * - ``agc_valid``
     - out
     - 1
     - one-cycle AGC word valid
   * - ``agc_data``
     - out
     - 16
     - AGC word
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle host access request from the loader
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_target``
     - in
     - 2
     - 0 context SRAM, 1 sample banks, 2 and 3 reserved
   * - ``cfg_addr``
     - in
     - 10
     - step, slice or bank word, see the protocol below
   * - ``cfg_wdata``
     - in
     - 256
     - context word, or bank word in [31:0]
   * - ``cfg_rvalid``
     - out
     - 1
     - one-cycle read data valid
   * - ``cfg_rdata``
     - out
     - 32
     - read data

Tile control and samples
~~~~~~~~~~~~~~~~~~~~~~~~

The top sends ``start`` only to a tile that has been idle for at least 16 cycles and has no host access in flight. It
holds or pulses ``stop`` until it sees ``busy`` low. It pushes a sample with ``smp_valid`` only against a credit, at
most one per cycle, and not before the tile has seen its ``start``. While the tile is not busy its landing buffer is
held empty and pushes are discarded.

Host access protocol
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_write``
     - ``cfg_target``
     - Access
     - ``cfg_addr``
     - Data
   * - 1
     - 0
     - context write
     - [5:0] step
     - ``cfg_wdata[255:0]``
   * - 0
     - 0
     - context read
     - [8:3] step, [2:0] slice
     - ``cfg_rdata`` is bits [32s+31:32s] of the step word, slice s
   * - 1
     - 1
     - bank write
     - [9:0] word
     - ``cfg_wdata[31:0]``
   * - 0
     - 1
     - bank read
     - [9:0] word
     - ``cfg_rdata`` is the word
   * - 1
     - 2, 3
     - ignored
     -
     -
   * - 0
     - 2, 3
     - reserved read
     -
     - ``cfg_rdata`` is zero

Each read gets exactly one ``cfg_rvalid`` pulse, at a fixed latency of at most 8 cycles after ``cfg_valid`` at the
pin, and ``cfg_rdata`` is valid only in that cycle. The tile ignores ``cfg_valid`` while it is busy, and the top does
not send it then. The loader sends one access at a time to a tile and waits for the ``cfg_rvalid`` of a read before
the next. A read therefore sees the writes before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - one bank
     - both memory ports ``LOAD`` or ``STORE`` in one step
     - Port 0 is served. Port 1 is dropped. Its store writes nothing and its load data becomes zero at step n+4.
       Port 1's post-increment still happens. ``err`` pulses once and the tile's bank-conflict flag is set.
   * - two banks
     - both memory ports ``LOAD`` or ``STORE`` in one step
     - both are served. ``SETBASE`` and ``NOP`` take no part in a conflict.
   * - one address
     - a store and a load in one step
     - a bank conflict as above. With the store on port 0 the load returns zero. With the load on port 0 it returns the
       old word and the store is dropped.
   * - one address
     - a store in step n, a load in step n+1 or later, on either port
     - the load returns the stored word
   * - one address
     - a load in step n, a store in step n+1
     - the load returns the old word
   * - one address
     - stores in steps n and n+1
     - the word of step n+1 remains
   * - one accumulator
     - both write fields in one step
     - field 1's value is written
   * - one accumulator
     - a write and a read in one step
     - the read sees the value from before the step
   * - a tile's memories
     - a loader access and a slot start
     - The access is checked against the tile's state in the cycle it issues. For an idle tile it is made, and the
       tile's start waits for a later boundary until the access has completed. For an armed or running tile it gets
       ERROR and nothing is done. The two do not overlap at the tile.
   * - a tile's memories
     - a host access while the tile is armed or running
     - ERROR, and no tile is written, also when other tiles in ``MASK`` are idle
   * - ``CTX_WRITE``, ``BANK`` write
     - ``MASK`` zero
     - OKAY, nothing is written
   * - tile state
     - ``ARM`` of a running tile
     - no effect, OKAY
   * - tile state
     - ``ARM`` write in the cycle of a slot boundary
     - the order is free. The tile starts at that boundary or at the next one.
   * - tile state
     - ``STOP`` write in the cycle of the tile's start
     - the order is free. The tile ends idle, possibly after a few steps, whose words are sent.
   * - tile state
     - ``stop`` seen by the tile in the cycle a ``HALT`` step would execute
     - The ``HALT`` step does not execute and the stop completes. Either way the tile ends idle with ``busy`` low after
       its issued memory accesses, and ``STATE`` reads idle. From the host the order of a ``STOP`` write and a halt is
       free.
   * - ``FLAGS`` bit
     - an event and a write of 1 to that bit in one cycle
     - the bit stays set
   * - elastic buffer
     - a sample for a full buffer (16 samples)
     - the sample is dropped, with its slot mark, and the tile's overflow flag is set
   * - landing buffer
     - a push
     - It cannot overflow. The top pushes only against a credit, a credit comes back only after the pop that freed an
       entry, and the credits are set to four only at a start, after at least 16 idle cycles in which each pop of the
       previous run has reached the top.
   * - egress FIFO
     - a tile word for a full FIFO (8 words)
     - the word is dropped and the tile's egress-drop flag is set
   * - AGC FIFO
     - a tile word for a full FIFO (2 words)
     - the word is dropped and the tile's AGC-drop flag is set
   * - egress port
     - words waiting in several FIFOs
     - round robin, starting with the tile after the last one granted, and with tile 0 after ``rst_n``
   * - AGC port
     - words waiting in several FIFOs
     - round robin, starting with the tile after the last one granted, and with tile 0 after ``rst_n``
