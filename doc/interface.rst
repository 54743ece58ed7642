Silistra-DLL interface
======================

Silistra-DLL has four groups of ports: two PHY lanes on the south edge, the transaction-layer and router
streams on the north edge, an AHB-Lite register port on the east edge, and the test ports on the west edge.
This note gives what is seen at each port and register, fully enough to verify from. The link formats and the
rules of each unit are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - core_clk
     - in
     - core clock from the bridge PLL, 1.25 GHz in the standard grade and 1.375 GHz in the fast grade
   * - rx_clk0, rx_clk1
     - in
     - each lane's recovered clock, at core_clk's frequency within ±300 ppm, asynchronous to every other clock
   * - hclk
     - in
     - 400 MHz fabric clock, asynchronous
   * - core_rst_n
     - in
     - core reset, active low, asynchronous; at least 16 cycles of every clock
   * - rx_rst0_n, rx_rst1_n
     - in
     - lane reset, active low, asynchronous; at least 16 cycles of rx_clkN and of core_clk
   * - hresetn
     - in
     - bus reset, active low, asynchronous; at least 16 cycles of hclk and of core_clk

A reset takes effect on the third edge of its domain's clock after the pin falls, and ends on the fifth edge
after the pin rises. What each reset clears is listed in the specification under "Clocks and resets". No port
accepts a transfer while the logic behind it is in reset: while the core domain is in reset ``tl_tx_ready``,
``tl_rx_valid`` and ``rtr_valid`` are 0, the lanes send idle words, and every bus access ends in ERROR.

Speed grades
------------

Release 1.5 is one layout sold in two speed grades, and both read the ID 0x5D111500. Release 1.4.1, release
1.4's layout with a metal-only fix, read 0x5D111401, and release 1.4 read 0x5D111400 (errata below). Every
count in cycles
and words is the same in both, and the port budgets are the same in picoseconds. What differs is the
period, and with it every figure in nanoseconds. The figures are derived in the specification, section
"Sizes and margins", under "Fast grade".

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - core_clk period
     - 0.8 ns
     - 0.72727 ns
   * - rx_clk0 and rx_clk1 period, +300 ppm to -300 ppm
     - 0.79976 to 0.80024 ns
     - 0.72705 to 0.72749 ns
   * - hclk period
     - 2.5 ns
     - 2.5 ns
   * - tolerated lane skew, 24 words at a deskew depth of 32
     - 19.2 ns
     - 17.45 ns
   * - acknowledge latency, at most 28 core cycles from a TLP's last word at the lane inputs to the first
       word of its ACK at the lane outputs, at zero skew with nothing else to send
     - 22.4 ns
     - 20.4 ns
   * - credit loop up to which 256-byte writes are received at full rate, 432 core cycles
     - 345.6 ns
     - 314.2 ns
   * - acknowledge round trip up to which 256-byte writes are sent every 36 cycles
     - 848 ns
     - 771 ns
   * - mean spacing of 256-byte writes sent back to back at an 800 ns round trip
     - 36 cycles, 28.8 ns
     - 37.3 to 38 cycles, 27.2 to 27.6 ns
   * - REPLAY_TIMEOUT and ACKNAK_LATENCY at their reset values (2048 and 256 core cycles)
     - 1.64 us and 204.8 ns
     - 1.49 us and 186.2 ns

Deep-buffer derivative
----------------------

The deep-buffer derivative serves a dock that sits behind another dock, where the host's ACKs and credit
updates return up to 1.6 us after a TLP. It has the same ports, clocks, resets, modes, registers, link
format and rules as release 1.4 at the standard grade. Every buffer that covers the acknowledge round trip or
the credit loop is twice as large, so the figures below differ. Everything else in this note holds for it
unchanged. It is built from the same sources with the top-level parameter ``DEEP_BUFFERS`` set to 1, and
the base has it at 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - ID register
     - 0x5D111500 (release 1.5)
     - 0x5D121500 (block number 0x5D12, revision 0x1500)
   * - REPLAY_TIMEOUT at reset
     - 2,048 core cycles (1.64 us)
     - 4,096 core cycles (3.28 us)
   * - replay buffer
     - 1,024 words of 64 bits
     - 2,048 words of 64 bits
   * - replay index, TLPs held at most
     - 128
     - 256
   * - receive buffer, entries of four dwords
     - 256
     - 512
   * - InitFC posted, header and data credits
     - 12 and 192
     - 24 and 384
   * - InitFC non-posted
     - 4 and 4
     - 8 and 8
   * - InitFC completion
     - 4 and 40
     - 8 and 80
   * - credit loop up to which 256-byte writes are received at full rate
     - 432 core cycles (345.6 ns)
     - 864 core cycles (691.2 ns)
   * - acknowledge round trip up to which 256-byte writes are sent every 36 cycles
     - 1,060 core cycles (848 ns)
     - 2,140 core cycles (1.71 us)

The REPLAY_TIMEOUT register stays 16 bits wide, and the replay timer counts up to any value that it holds, so
it expires exactly at 4,096 cycles after reset. ACKNAK_LATENCY, the error counters, the skip-word counters
and every other register keep release 1.4's reset values and behaviour. The InitFC DLLPs advertise the
derivative's credits, and the receive buffer holds exactly the advertised credits: a header credit takes
one entry and a data credit one entry, 40 + 472 = 512 entries in all.

Rates at a round trip and credit loop of 1.6 us
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every ACK and UpdateFC returning 1.6 us (2,000 core cycles) after its TLP, at the standard grade:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Derivative
   * - 256-byte writes sent back to back, median spacing
     - 36 cycles
     - 36 cycles
   * - the same, mean spacing
     - about 67 cycles (30 TLPs in each 2,020 cycles)
     - 36 cycles, at most 36.5
   * - 64-byte writes sent back to back, mean spacing
     - about 20 cycles (100 TLPs in each 2,020 cycles)
     - 11.5 cycles, at most 12
   * - 256-byte writes received, payload rate over whole 1.6 us loops
     - 15.4 Gb/s (12 TLPs a loop)
     - 30.7 Gb/s (24 TLPs a loop), at least 30

Each TLP keeps its space in the replay buffer and its index entry from its acceptance to the ACK that
purges it, which is the round trip plus about 20 cycles of our own at zero skew. A TLP is still accepted
only while the index has a free entry and the replay buffer has room for a maximum TLP (34 words), so the
derivative holds at most 60 TLPs of 34 words and the 61st waits. The index keeps the link full at 1.6 us for
TLPs of 8 words or more on the link, and holds shorter ones to 256 per round trip. The acknowledge latency
(at most 28 cycles) and the spacing of TLPs at short round trips are release 1.4's.

Outcomes at the derivative's sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - 256 TLPs held (index full)
     - ``tl_tx_ready`` is 0, after at most five more beats (see "Transmit"), until an ACK or NAK purges at
       least one of them; the replay timer runs
   * - one ACK that names the newest of 256 held TLPs
     - all 256 are purged, the replay timer stops, and ``tl_tx_ready`` returns
   * - one NAK while 256 TLPs are held
     - all 256 are replayed once, in sequence order, each with its own sequence number and LCRC
   * - replay buffer without room for a maximum TLP (34 words) while fewer than 256 TLPs are held
     - ``tl_tx_ready`` is 0, after at most five more beats (see "Transmit"), until an ACK purges enough; a
       TLP already accepted is never cut
   * - receive buffer from reset
     - all 512 entries are free, and the far end may send exactly the advertised credits without an
       UpdateFC; no TLP within them is refused
   * - TLP that finds the receive buffer full (512 entries in use, a far end beyond its credits)
     - as in release 1.4: not accepted, rolled back, counted in error counter 11 and NAKed, and the far end
       replays it

A replay reads the replay buffer at one word per cycle, as in release 1.4. The read latency, from a read
request to its word leaving the SRAM wrapper, and the limit on reads in flight are given in the
specification under "Deep-buffer derivative".

Lanes
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - rx0_data[31:0], rx0_ctrl[3:0]
     - in
     - rx_clk0
     - lane 0 receive word and its control flags, valid 60 ps to 360 ps after rx_clk0 rises at the pin
   * - rx1_data[31:0], rx1_ctrl[3:0]
     - in
     - rx_clk1
     - lane 1, the same
   * - tx0_data[31:0], tx0_ctrl[3:0]
     - out
     - core_clk
     - lane 0 transmit word, sampled by the PHY's transmit FIFO on core_clk with 320 ps of output delay
   * - tx1_data[31:0], tx1_ctrl[3:0]
     - out
     - core_clk
     - lane 1, the same

Each lane carries one word per clock cycle, with no valid signal. Control flags are per byte, but the block
only sends and accepts all-0 (data) and all-1 (control) patterns. The words are defined in the specification
under "Link format".

The transmit lanes always carry a word: frame dwords, idle words, and marker sets (a marker word, then a
skip word, on both lanes in the same slots). Idle words fill the gaps between frames and the cycles in which
an open frame waits for data. A marker set goes only between frames, 1,024 to 1,056 words after the previous
one while the transaction layer offers each TLP's beats without pauses. Dword 2k of the framed stream goes on
lane 0 and dword 2k+1 on lane 1.

The receive lanes may be skewed by up to (DESKEW_DEPTH - 8) words, which is 24 words at the depth of 32 (in
nanoseconds under "Speed grades"). Each may run at up to ±300 ppm from core_clk. The far end must send a skip
word on each lane at least once in every 1,056 words, which is the spacing that our own transmitter keeps.
Skip words may sit anywhere and differ between lanes, but at any point one lane may have sent at most two skip
words more than the other. The far end must send marker sets only between frames and at least 64 words apart.

Transaction-layer streams
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - tl_rx_valid, tl_rx_data[63:0], tl_rx_sop, tl_rx_eop, tl_rx_dwen[1:0]
     - out
     - received TLPs, checked and in order
   * - tl_rx_ready
     - in
     - the transaction layer takes the beat
   * - tl_tx_valid, tl_tx_data[63:0], tl_tx_sop, tl_tx_eop, tl_tx_dwen[1:0]
     - in
     - TLPs to send
   * - tl_tx_ready
     - out
     - the block takes the beat
   * - tl_tx_credit_p, tl_tx_credit_np, tl_tx_credit_cpl
     - out
     - the credits left cover a maximum TLP for every TLP of that type taken but not yet through the credit
       gate, and one more: one header and 16 data credits, or one header and one data credit for
       ``tl_tx_credit_np``

Both streams are on core_clk with 280 ps of input and output delay from the mean clock arrival. A beat moves
when valid and ready are both 1 at a rising edge. A TLP starts in the low dword of its sop beat and runs
through consecutive dwords. ``dwen`` is 11 in every beat but the eop beat, where it is 01 when the TLP ends
in the low dword. A beat with sop and eop carries a TLP of at most two dwords, which does not occur with PCIe
headers. The data is the PCIe TLP, header first, with byte 0 in bits 31:24 of the first dword.

Receive. A TLP appears only after its LCRC and sequence number have passed, and every TLP appears once and in
order. ``tl_rx_valid`` and the beat stay unchanged until taken, all 64 bits of ``tl_rx_data`` included.
``tl_rx_ready`` may be low for any time; the block then stops returning credit, and the far end stops when its
credit is used up. The far end may have at most the advertised credits in flight: posted 12 headers and 192
data credits, non-posted 4 and 4, completions 4 and 40. 256-byte writes arrive at full rate, one every 36
cycles, when the credit loop is at most 432 core cycles (in nanoseconds under "Speed grades"). The loop runs
from the far end sending a TLP to its receiving the UpdateFC that returns that TLP's credits, our own part
included. Over an 800 ns loop the posted credits allow 12 such TLPs per loop, which is 30.7 Gb/s of TLP
payload or 34.6 Gb/s of link words in either grade.

Transmit. The transaction layer holds a beat until it is taken and may not withdraw a TLP once its sop beat is
offered. The block takes a TLP only when the far end has credit for it, so an offered TLP without credit
waits. Because of that, the transaction layer must offer a TLP only when ``tl_tx_credit_*`` of its type is 1
in the cycle it offers the sop beat, or when it knows that the TLP fits. A non-posted TLP offered on
``tl_tx_credit_np`` must carry at most four payload dwords (one data credit), which holds for every PCIe
non-posted request except an AtomicOp compare-and-swap of 128-bit operands. A flag counts a TLP from the cycle
after its sop beat is taken, which is before the next sop beat can be offered, so a TLP offered on its flag
never waits for credit. Nothing is taken before the far end's InitFC DLLPs have arrived. The transaction layer
must not offer a TLP whose header gives more than 64 payload dwords, and a length field of 0 (1,024 dwords)
counts as more. The block's framing of such a TLP is not specified. ``tl_tx_ready`` is also low during a
replay and until its last word has left the replay buffer, while the replay index is full, and while the
replay buffer has no room for a maximum TLP (34 words). After the eop beat of the TLP that fills the index or
leaves fewer than 34 words free, at most five more beats are taken, at either setting of ``DEEP_BUFFERS``, and
they wait in the port's queue. Where TLPs of mixed sizes leave exactly 34 words free, a maximum TLP is still
taken and fills the buffer, and ``tl_tx_ready`` then stays low until an ACK frees room. A full buffer's fill
reads 0, as an empty one's does, and the block tells the two apart by the count of TLPs held, so no usable
word and no cycle of intake is lost. A NAK or a replay timer expiry while the buffer is exactly full replays
every held TLP once, in sequence order, with the words first sent. The transaction layer must hold
``tl_tx_valid`` from a TLP's sop beat to its eop beat. A pause inside a TLP is sent as idle dwords inside its
frame and delays the next marker set by as much, and a far end that receives no skip word for about 3,300
words loses data. Back-to-back 256-byte writes are taken at one TLP every 36 cycles while the acknowledge
round trip stays within the bound under "Speed grades". Over a longer round trip the replay buffer's 1,024
words lower the rate, for 256-byte writes and for most other sizes. The 128-entry replay index limits TLPs to
128 per acknowledge round trip. At 800 ns that holds back TLPs shorter than 8 words on the link in the
standard grade (payloads of at most 32 bytes after a 4-dword header, 36 bytes after a 3-dword header) and
shorter than 9 words in the fast grade (40 and 44 bytes).

An UpdateFC that arrives in the same cycle as the credit check of a TLP's first beat is used from the next
cycle, so such a TLP may wait one cycle more.

Replay buffer erratum of releases 1.0 to 1.4. In every release from 1.0 to 1.4, when TLPs of mixed sizes leave
exactly 34 words of the replay buffer free, the block takes a maximum TLP, as it should, and the buffer is
then full. Because the full buffer's fill reads 0, it then takes one more TLP, which overwrites the oldest TLP
still held. A later replay of that TLP sends the overwritten words under its sequence number with a good LCRC,
so the far end takes wrong data without an error. 256-byte writes alone never leave exactly 34 words free.
Release 1.4.1 fixes it in metal on release 1.4's masks, and release 1.5 and the deep-buffer derivative have
the fix in their RTL. They refuse a TLP while the buffer is full, as stated above.

Receive and credit errata of releases 1.0 to 1.4.1. A TLP cut by a marker set after its first frame's header
or its sequence dword, and a duplicate or out-of-order TLP that is cut, get no NAK, so the far end resends
them only when its replay timer expires. ``tl_tx_credit_np`` counts 16 data credits for every non-posted TLP,
so it never rises against a far end that grants fewer than 16 non-posted data credits. Release 1.5 and the
derivative have the mends in their RTL, and behave as stated in this note.

Router stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - rtr_valid, rtr_data[63:0], rtr_dwen[1:0]
     - out
     - dwords of frames of paths 1 to 15, headers included
   * - rtr_sop
     - out
     - a frame starts in the low dword
   * - rtr_next
     - out
     - the low dword ends a frame and the high dword starts the next one
   * - rtr_eop
     - out
     - the beat's last valid dword ends a frame
   * - rtr_ready
     - in
     - the router takes the beat

The stream is on core_clk with 280 ps of input and output delay from the mean clock arrival. Frames leave
whole and in arrival order, each with its header dword first. Dwords are packed: a frame starts in the dword
after the previous frame's last one, so a beat can hold the end of one frame and the start of the next
(``rtr_next``). ``rtr_dwen`` is 11 or 01. A frame is forwarded only once all of it has arrived.

A beat moves when ``rtr_valid`` and ``rtr_ready`` are both 1 at a rising edge. While ``rtr_valid`` is 1 and
``rtr_ready`` is 0, ``rtr_valid`` and the whole beat stay unchanged until the beat is taken. That covers all
64 bits of ``rtr_data`` (the unused high dword of a 01 beat as well), ``rtr_dwen``, ``rtr_sop``, ``rtr_next``
and ``rtr_eop``. Only a core reset withdraws a waiting beat.

A frame that finds too little room in the 144-dword FIFO at its header is dropped whole and counted in error
counter 5. The 144 dwords are the FIFO's storage, and up to four more dwords wait in its two output beat
registers. With ``rtr_ready`` held high no frame is dropped, whatever the frame lengths. A frame that is open
when lane bonding is lost, or that a marker set interrupts, is removed and counted as a frame error; the
router never sees part of it.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - AHB-Lite slave inputs on hclk
   * - hrdata[31:0], hreadyout, hresp
     - out
     - AHB-Lite slave outputs on hclk

The port is timed at 1.25 ns input and output delay from the mean arrival of hclk. Each access is carried to
the registers on core_clk and back, so a read or a write takes several hclk wait states. Only word accesses
(``hsize`` 010) to word-aligned addresses are allowed; any other size or alignment ends in ERROR without an
access. An ERROR is the two-cycle AHB response. IDLE and BUSY transfers get a zero-wait OKAY.

hresetn alone aborts a transfer in progress: the bus interface forgets it, and the registers keep their
values. A write that was already handed to the core may or may not take effect, and a read of a counter that
was already handed to the core may or may not clear it, without its count being returned. core_rst_n resets the
registers; every access while the core domain is in reset, and every access in progress when it enters reset,
ends in ERROR.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5D111500
     - [31:16] block number, [15:0] revision (see below); the deep-buffer derivative reads 0x5D121500
   * - 0x004
     - STATUS
     - RO
     - see fields
     - [0] lane 0 in reset, [1] lane 1 in reset, [2] lanes bonded, [3] far end's InitFC received, [4] replay
       in progress
   * - 0x008
     - REPLAY_TIMEOUT
     - RW
     - 2048
     - [15:0] replay timer limit in core cycles; 4096 at reset in the deep-buffer derivative
   * - 0x00C
     - ACKNAK_LATENCY
     - RW
     - 256
     - [15:0] AckNak latency limit in core cycles
   * - 0x040 to 0x07C
     - ERROR_COUNT0 to 15
     - RO, read clears
     - 0
     - [15:0] saturating event count
   * - 0x080, 0x084
     - SKIP_DROP0, SKIP_DROP1
     - RO, read clears
     - 0
     - [15:0] saturating count of skip words that lane 0 or 1 dropped (release 1.1 on)
   * - 0x088, 0x08C
     - SKIP_REPEAT0, SKIP_REPEAT1
     - RO, read clears
     - 0
     - [15:0] saturating count of skip words that lane 0 or 1 repeated (release 1.1 on)

Writes to read-only registers are ignored with OKAY. Unused bits read 0. Any other address ends in ERROR.

.. list-table::
   :header-rows: 1

   * - Counter
     - Address
     - Event
   * - 0
     - 0x040
     - lane 0 symbol error
   * - 1
     - 0x044
     - lane 1 symbol error
   * - 2
     - 0x048
     - lane bonding lost
   * - 3
     - 0x04C
     - tunnel header check failed
   * - 4
     - 0x050
     - frame error (misplaced first or last, marker in mid-frame, frame open when bonding is lost)
   * - 5
     - 0x054
     - router frame dropped for room
   * - 6
     - 0x058
     - TLP with a bad LCRC
   * - 7
     - 0x05C
     - duplicate TLP
   * - 8
     - 0x060
     - out-of-order TLP
   * - 9
     - 0x064
     - DLLP with a bad CRC (release 1.3.1 on); DLLP with a bad CRC or unknown type (releases 1.0 to 1.3)
   * - 10
     - 0x068
     - malformed TLP
   * - 11
     - 0x06C
     - TLP that found the receive buffer full
   * - 12
     - 0x070
     - NAK received: every NAK with a good CRC, also one that is ignored
   * - 13
     - 0x074
     - replay started: every replay timer expiry that starts a replay, and every NAK that is not ignored, one
       during a replay included, except a NAK that purges every held TLP. A counted replay sends nothing when
       an older NAK finds nothing held or an ACK purges every held TLP before the replay sends.
   * - 14
     - 0x078
     - replay timer expired
   * - 15
     - 0x07C
     - replay rollover (four replays without progress)

Counter 9 counts each DLLP whose CRC fails. A DLLP with a good CRC whose type is not in the table of the
specification's DLLP section (a reserved type such as 02, 04, 30 or 84; 02 is the Data Link Feature DLLP that
partners send at each link up) is discarded with no effect on ACK/NAK, replay or credits, and is not counted.
A DLLP whose CRC fails is dropped and counted once, whatever its type, a reserved type included. A frame holds
two DLLPs, and each is judged alone: where a reserved DLLP with a good CRC is first or second in a frame beside
an ACK, NAK or UpdateFC, the other DLLP is taken as usual and counter 9 does not change. A DLLP of a known
type whose reserved body bits are not 0 is taken as that type with a good CRC, and is not counted (plan,
section "DLLPs"). This is the rule from release 1.3.1 on (IDs 0x5D111301, 0x5D111400, 0x5D111401 and
0x5D111500).

Releases 1.0 to 1.3 count reserved types too: there counter 9 counts each DLLP whose CRC fails and each DLLP of
a reserved type with a good CRC, once each. In every release such a DLLP is dropped and has no effect on
ACK/NAK, replay or credits, and the other DLLP of its frame is still taken.

A read of a counter in the same cycle as its event returns the count before the event and leaves the counter
at 1, so no event is lost. A counter stays at 0xFFFF once it gets there until it is read.

ID register
~~~~~~~~~~~

The ID register tells software which block and which revision it talks to. The block number is 0x5D11 in
every release of the block and 0x5D12 in the deep-buffer derivative. The revision has three fields:

======  ==============  ==========================================================================
Bits    Field           Value
======  ==============  ==========================================================================
15:12   major           1
11:8    minor           the all-layer release, 5 for release 1.5
7:0     metal revision  0 for an all-layer release, then 1, 2 and so on for each metal-only fix
======  ==============  ==========================================================================

Release 1.5 reads 0x5D111500 in both speed grades, and the deep-buffer derivative, of the same minor
revision, reads 0x5D121500. Release 1.4.1, the metal-only fix of release 1.4, reads 0x5D111401, and release 1.4
0x5D111400. Release 1.3 reads 0x5D111300, and its metal-only fix
(release 1.3.1) 0x5D111301. Releases 1.0, 1.1 and 1.2 all read 0x5D110001, a revision whose major field of 0
no later release uses. Each revision bit comes from a tie cell, with a tie cell of the other value placed
beside it, so a metal-only fix can rewrite any bit of the revision.

Skip-word counters
~~~~~~~~~~~~~~~~~~

From release 1.1 the four skip-word counters show each lane's clock compensation. They follow the error
counters at 0x080, because all 16 slots from 0x040 to 0x07C are taken, and they keep the error counters'
read-clear and saturation rules. Release 1.0 answers ERROR at 0x080, which tells software the two apart, since
the ID register is the same in both.

A drop is a skip word that the lane's write side does not store because it sees more than 6 words in the
buffer (``DROP_ABOVE``). A repeat is a core cycle in which the lane's read side holds a skip word in its
output register, so that the word is delivered once more. The read side sees the buffer's fill one cycle
late, so a hold usually lasts two cycles and a repeated skip word usually counts two repeats. Each count is
the number of words that the lane removed or inserted. Deskew and bonding discard skip words afterwards, so
neither count shows at ``tl_rx_*`` or ``rtr_*``.

Both counters of a lane can rise at either frequency offset. A two-cycle hold can lift the fill above what
the write side allows, which then drops a skip word, and dense skip words can be dropped in pairs. Over a
run, drops less repeats equal the words that the lane's recovered clock gained on core_clk, less the change
of the buffer's fill, which stays within the bands given in the specification.

A drop is counted at most seven core cycles after the rx_clkN edge that loaded the dropped word into the
lane's input register, and a repeat three core cycles after the cycle in which the skip word was held. A read returns the count of the events counted
before its clear, and an event counted in the clear cycle starts the next count at 1 (or 2, where two drops
are counted in that cycle).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the skip-word counters
   * - rx_rstN_n alone
     - All four keep their values, and the other lane's events are still counted. Lane N's drops and
       repeats stop being counted once the core side sees the lane in reset, and counting resumes when the
       lane writes again. A drop of lane N in the last two recovered-clock cycles before its reset takes
       effect may or may not be counted.
   * - core_rst_n alone
     - All four clear, since the lanes' write sides and the registers reset with the core. Drops and
       repeats during the reset are never counted, also not after it.
   * - hresetn alone
     - All four keep their values and go on counting. A read that hresetn aborts may already have been
       handed to the core, and then the counter is cleared without the count being returned.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - bus read of a counter and its event in one core cycle
     - the read returns the old count and the counter becomes 1 (a drop counter 1 or 2)
   * - bus read of a skip-word counter aborted by hresetn
     - the counter may already be cleared, and that count is lost
   * - bus write to REPLAY_TIMEOUT while the timer runs
     - the running timer is compared with the new limit from the next cycle, and a replay starts once its
       count is at or above the limit, so a limit below the count starts a replay at once
   * - ACK that purges the TLP now being replayed
     - that TLP finishes; the replay goes on with the oldest TLP still held, or ends if none is
   * - NAK during a replay
     - the current TLP finishes, then the replay starts again from the oldest TLP still held
   * - ACK or NAK older than the oldest held TLP
     - purges nothing; a NAK still starts a replay
   * - ACK or NAK newer than the newest accepted TLP, including one naming the TLP accepted in that cycle
     - ignored, so a TLP being accepted stays held for replay
   * - NAK or replay timer expiry while a TLP is being accepted
     - the replay starts after that TLP's last word
   * - UpdateFC in the cycle of a TLP's credit check
     - the check uses the old limit; the TLP may pass one cycle later
   * - router frame that meets a full FIFO
     - dropped whole at its header and counted; frames already admitted are unaffected
   * - TLP that finds the receive buffer full
     - not accepted; it is rolled back, counted and NAKed, and the far end replays it
   * - duplicate TLP while tl_rx_ready is low and the buffer is full
     - never written; an ACK is scheduled
   * - TLP being written with a bad LCRC while the next TLP has started
     - both are discarded and one NAK is scheduled; the far end replays both

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - scan_en
     - in
     - 1 in scan shift; also the test enable of every clock gate
   * - test_mode
     - in
     - 1 in scan modes; holds every reset inactive
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - sixteen scan chains: 0 to 12 on core_clk, 13 on rx_clk0, 14 on rx_clk1, 15 on hclk

In functional mode ``scan_en`` and ``test_mode`` are 0. The chains invert their data, since the scan flop
drives only its inverted output.
