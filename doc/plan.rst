Silistra-DLL specification
==========================

Silistra-DLL sits on the upstream port of the dock bridge, between the two-lane PHY and the bridge's PCIe
transaction layer. It takes two lanes of 32-bit descrambled words, each on its own recovered clock, aligns
and bonds them into one 64-bit stream on core_clk, and runs a tunneled PCIe data-link layer on that stream.
In the other direction it takes TLPs from the transaction layer, numbers and protects them, keeps them for
replay, and stripes the framed stream onto two 32-bit lane outputs. It moves one 64-bit word per core cycle
each way, which is 80 Gb/s at 1.25 GHz and 88 Gb/s at 1.375 GHz.

The block is one level, ``silistra_dll``, laid out flat on ASAP7 with six fakeram_256x64 SRAMs. The ports
and registers are specified in the interface notes. From release 1.4 the same layout is sold in two speed
grades, a standard grade at 1.25 GHz and a fast grade at 1.375 GHz (section "Speed grades").

Planned size
------------

The plan counted about 48,000 instances and 7,200 um2 of cells, with 11,400 flops and 41,000 other cells.
Synthesis at the slow corner, with every register kept and the deskew depth at its largest allowed value
of 32, gives 39,405 cells, of which 16,381 are flops and 379 clock gates, in 11,442 um2. The flop count is
higher than planned because the replay index holds each TLP's word count as well as its start address and
the router FIFO holds two maximum frames. The logic between the flops maps into far fewer cells than the
plan assumed. We therefore correct the planned size to about 40,000 synthesized cells. Nothing is added to
reach a count, and the layout adds clock and repair buffers, taps and scan flops on top of it.

Link format
-----------

Lane words
~~~~~~~~~~

Each lane carries one 32-bit word and four control flags per recovered-clock cycle. A word whose flags are
all 0 is a data word. A word whose flags are all 1 is a control word, and its four bytes carry one code:

======  =====  ========  =============================================================
Word    Flags  Data      Use
======  =====  ========  =============================================================
data    0000   any       frame dwords
idle    1111   7C7C7C7C  fill between frames, or inside a frame that waits for data
marker  1111   BCBCBCBC  lane alignment, always between frames
skip    1111   1C1C1C1C  clock compensation, inserted or dropped by the elastic buffer
======  =====  ========  =============================================================

Any other combination of flags and data is a symbol error. It is counted and then handled as an idle word.

Dword order and striping
~~~~~~~~~~~~~~~~~~~~~~~~

The bonded stream is a sequence of dwords. Dword 2k travels on lane 0 and dword 2k+1 on lane 1 in the
same word slot. On every 64-bit interface of the block the low dword ``[31:0]`` comes first in time and the
high dword ``[63:32]`` second. A byte of a dword is numbered from the most significant end, so byte 0 of a
TLP header is bits ``[31:24]`` of its first dword.

Marker sets
~~~~~~~~~~~

A marker set is one marker word on both lanes in the same word slot, followed by one skip word on both
lanes. It is sent only between frames, so the first data dword after a marker set is always a frame
header. Our transmitter makes a set due 1,024 words after the previous one and sends it at the next frame
boundary, so a set that falls due in mid-frame waits for the frame to end. A frame that ends in the low
dword of a word is followed by an idle dword in the high one before the marker.

Skip words may appear anywhere on a lane, independently on each lane, but at any point one lane may have sent
at most two skip words more than the other, and a receiver removes them wherever they are. Our transmitter
sends no skip words other than those of its marker sets.

Tunnel frames
~~~~~~~~~~~~~

Frames are packed at dword granularity. A frame is one header dword and 1 to 64 payload dwords. The
transmitter may send idle dwords between frames, and also inside a frame when its next payload dword is not
ready. The receiver skips idle dwords wherever they are. The header is:

=====  ========  ========================================================================
Bits   Field     Meaning
=====  ========  ========================================================================
31:24  hec       CRC-8 of bits 23:0 (below)
23:20  path      0 for this link layer, 1 to 15 for other paths, which leave on ``rtr_*``
19:18  kind      for path 0, 0 is a TLP fragment and 1 holds DLLPs (2 and 3 are reserved)
17     first     the frame starts a TLP (path 0, kind 0)
16     last      the frame ends a TLP (path 0, kind 0)
15:7   reserved  sent as 0 and not checked
6:0    length    payload dwords, 1 to 64
=====  ========  ========================================================================

The header check is a CRC-8 with polynomial x^8+x^2+x+1 over bits 23 down to 0, most significant bit
first, starting from all ones, with no final inversion. A header fails its check when the CRC differs, the
length is 0 or above 64, or a path-0 header has a reserved kind. For other paths the kind, first and last
bits are the router's and are passed on unchanged.

After a failed header check the receiver can't find the next frame, so it discards every dword up to the
next marker set and then expects a header. A marker that arrives while a frame is open ends that frame as
broken.

TLPs on the link
~~~~~~~~~~~~~~~~

A TLP on the link is its sequence dword, the TLP itself (header and payload as the transaction layer gives
it), and its LCRC dword. The sequence dword holds the 12-bit sequence number in bits 11:0, and bits 31:12
are 0. This TLP is carried in the payload of one or more path-0 kind-0 frames. The first frame has
``first`` set and the last has ``last`` set. Every frame but the last carries exactly 64 dwords. A 256-byte
memory write with a 4-dword header is 1 + 4 + 64 + 1 = 70 dwords, so it takes a 64-dword frame and a
6-dword frame, 72 dwords or 36 words in all.

The LCRC is a CRC-32 with polynomial 0x04C11DB7 over the sequence dword and every dword of the TLP, each
dword most significant bit first, starting from all ones. The LCRC dword is the complement of the result.

The TLP header is the PCIe one. Its first dword gives fmt (bits 31:29), type (28:24) and length (9:0). The
header has 4 dwords when fmt bit 29 is set and 3 otherwise, and carries ``length`` payload dwords when fmt
bit 30 is set. The block supports payloads of at most 64 dwords (256 bytes). Memory writes (type 00000 with
data) and messages (type 10xxx) are posted, completions (type 0101x) are completions, and the rest are
non-posted. A TLP whose dword count disagrees with its header, or whose payload exceeds 64 dwords, is
malformed.

DLLPs
~~~~~

A DLLP is a 32-bit body with a 16-bit CRC. A path-0 kind-1 frame carries one DLLP in 2 payload dwords
(body, then a dword holding the CRC in bits 15:0) or two DLLPs in 3 payload dwords (body 0, body 1, then a
dword with body 1's CRC in bits 31:16 and body 0's in bits 15:0). The CRC is CRC-16 with polynomial
0x100B over the body, most significant bit first, starting from all ones, complemented.

============  ===================  =============================================
Type (31:24)  DLLP                 Fields
============  ===================  =============================================
00            ACK                  sequence number in 11:0
10            NAK                  sequence number in 11:0
40, 50, 60    InitFC P, NP, Cpl    header credits in 23:16, data credits in 11:0
80, 90, A0    UpdateFC P, NP, Cpl  header credits in 23:16, data credits in 11:0
============  ===================  =============================================

The other body bits are reserved. The block sends them as 0, and takes a DLLP of a type in the table by its
type and fields alone, whatever its reserved bits hold (23:12 of an ACK or NAK, 15:12 of an InitFC or
UpdateFC): with a good CRC it acts exactly as the same DLLP with those bits at 0, and it is not counted. A
DLLP with another type is dropped, as is one whose CRC fails. Releases 1.0 to 1.3 count both as DLLP errors.
From release 1.3.1 only a failed CRC is counted, since partners send the reserved Data Link Feature DLLP at
every link up (interface notes, section "Registers").

Receive path
------------

Lane receive and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's words are registered on its recovered clock and written into a 16-entry elastic buffer with 5-bit
Gray pointers, as in Yang and Cai, "Asynchronous FIFO design based on multi-clock domain", sections 3 and 4.
Each pointer crosses through two flops, and the full and empty flags are pessimistic. Each side sees the fill
through the other side's synchronized pointer, which arrives two to three cycles late, so the write side sees
about one word more than the buffer holds and the read side about two fewer. The thresholds are parameters of
lane_rx, set as follows, so no register reaches a recovered-clock domain:

================  =====  ==========  ========================================================================
Parameter         Value  Seen by     Action
================  =====  ==========  ========================================================================
``TARGET``        4                  the fill at rest, from which the others are set
``DROP_ABOVE``    6      write side  a skip word is dropped, not written, while the seen fill is above
``REPEAT_BELOW``  2      read side   a skip word is repeated, not advanced past, while the seen fill is below
``START_AT``      1      read side   reading starts, after reset or a flush, once the seen fill reaches it
================  =====  ==========  ========================================================================

Reading starts three words early because the buffer keeps filling while the start passes through the read
pipeline, so the first read finds about four words. From then on the read side reads one word every core
cycle, data or control. If it ever finds the buffer empty, the lane delivers no word in that cycle.

Deskew and bonding
~~~~~~~~~~~~~~~~~~

Each lane has a deskew buffer of ``DESKEW_DEPTH`` words on core_clk. It never stores a skip word. While it
searches it discards every word until a marker, and stores the marker and every word after it. Bonding
starts when both buffers hold a marker at their head: both markers are read in the same cycle and from
then on both buffers are read together, one word each per cycle, whenever both hold a word. The bonded
stream is therefore sometimes idle for a cycle, and the receive path accepts that.

Bonding is lost, and both buffers are flushed and search again, when:

- the words read together are one marker and one other word,
- a buffer overflows,
- a buffer's fill reaches ``DESKEW_DEPTH - 2`` while the other buffer is empty during the search,
- either lane is in reset.

``DESKEW_DEPTH`` is 32. The first synthesis at the planned depth of 24 gave 38,499 cells, and 32, the
largest depth allowed, gave 39,405. We took 32, the depth nearest to the 48,000 instances planned at the
time, before the planned size was corrected to about 40,000 (see the runs record).

Error counter 2 counts only the loss of a bonding that was taken. A flush during the search is not counted. A
lane reset whose in-reset flag reaches core_clk in the cycle that both markers of a set stand at the buffer
heads may or may not count as a loss, because the flag crosses with an uncertainty of one core cycle.

A skew beyond the tolerated one (see "Deskew depth and tolerated skew") is outside this specification, and
the rules above decide what the block does with it. Bonding is taken only if the late lane's marker is
stored while the early lane's buffer holds fewer than ``DESKEW_DEPTH - 2`` words, which means at most
``DESKEW_DEPTH - 3`` words behind the early marker at the deskew inputs. Reading starts two cycles later, so
the early buffer then holds two words more than that distance and stays below ``DESKEW_DEPTH``. One word
beyond the tolerated skew, at 25 words or 20.0 ns, the elastic buffers and skip words at their planned
worst of four words put the late marker 29 words behind. The block therefore bonds and receives without
loss, as it does within the tolerance. At a skew where the early buffer reaches ``DESKEW_DEPTH - 2`` words
before the late marker arrives, the search flushes both buffers at every marker set and the lanes never
bond. STATUS then shows them unbonded, nothing reaches ``tl_rx_*`` or ``rtr_*``, and no error counter
counts it.

Receive framing
~~~~~~~~~~~~~~~

rx_frame parses the bonded stream into frames. After reset, after bonding is lost and after a failed
header check it hunts, discarding dwords until a marker. It then takes the first data dword as a header,
and each frame's end tells where the next header is.

Path-0 kind-0 payload forms the TLP stream towards rx_dll. A frame with ``first`` starts a TLP. A frame
with ``first`` while a TLP is open aborts the open TLP and starts a new one, and a frame without ``first``
while no TLP is open is discarded. Both cases count as frame errors. The open TLP is aborted too when
bonding is lost, when a marker comes in mid-frame, and after a failed header check.

Path-0 kind-1 payload is split into DLLPs, at most one per cycle towards rx_dll.

Frames of other paths, header included, go into the router FIFO of 144 dwords. A frame is admitted at its
header only if the FIFO has room for its whole length. Otherwise the whole frame is dropped and counted. An
admitted frame is forwarded once it is complete, so the router never receives part of a frame. A frame that
is open when bonding is lost, or when a marker comes in mid-frame, is removed from the FIFO. The FIFO holds
two maximum frames of 65 dwords and 14 dwords for its pipeline, so a continuous stream of maximum frames at
the full link rate is never dropped.

``rtr_*`` carries frames packed at dword granularity. The first dword of the FIFO goes in the low dword of
a beat. A beat may hold the last dword of one frame in its low half and the first dword of the next frame in
its high half, and ``rtr_next`` marks that beat. Short frames therefore leave at the link's rate.

Receive link layer
~~~~~~~~~~~~~~~~~~

rx_dll keeps NEXT_RCV_SEQ and an expected sequence number that runs ahead of it, on the assumption that
every TLP still waiting for its LCRC check will pass. It checks each TLP's sequence number in its first
dword against the expected one:

- equal: the TLP is written into the receive buffer,
- earlier (within 2,048 below): a duplicate, never written, counted, and an ACK is scheduled,
- later: out of order, never written, counted, and a NAK is requested.

The LCRC verdict comes a few cycles after the TLP's end, when the next TLP may already be arriving. A good TLP
is committed, NEXT_RCV_SEQ advances and an ACK is scheduled. A bad LCRC, an aborted TLP and a TLP that finds
the buffer full each request a NAK, whatever the sequence check decided, and a TLP that was being written is
also rolled back.

A rollback returns the buffer to the last commit and discards the failed TLP. After a bad LCRC or a full
buffer it also discards a TLP that has started right behind the failed one. A TLP ahead of the failed one is
never discarded, because its verdict commits it before the failure of a TLP behind it can be known, even when
that TLP follows without a gap. The verdicts of discarded TLPs are ignored, so they are neither committed nor
acknowledged, and the expected sequence number returns to NEXT_RCV_SEQ. A failed TLP that was never written (a
duplicate or out of order) rolls nothing back, and the TLP behind it is checked as usual. A malformed TLP with
a good LCRC advances NEXT_RCV_SEQ and is acknowledged, but it is rolled back and counted. Its rollback removes
only the malformed TLP, and a TLP behind it is checked and committed as usual.

DLLPs are checked and decoded here. ACK and NAK go to tx_dll, InitFC and UpdateFC to fc_credit.

Receive buffer
~~~~~~~~~~~~~~

The receive buffer is one 256 x 128-bit pair memory built from two fakeram_256x64. Each entry holds four
dwords, and each TLP starts at a new entry. The memory does a pair write and a pair read in alternate
cycles, so each macro does one access per cycle and never reads and writes in one cycle. A TLP is released
towards ``tl_rx_*`` only when it has been committed. When the transaction layer has taken its last beat,
its entries are freed and its credits are returned to fc_credit.

ACK/NAK scheduling
~~~~~~~~~~~~~~~~~~

ack_sched holds one pending ACK and one pending NAK, each for NEXT_RCV_SEQ - 1 at the time it is sent. A
NAK replaces a pending ACK. A NAK request sets NAK_SCHEDULED and schedules a NAK only if NAK_SCHEDULED was
clear. A commit clears NAK_SCHEDULED but never cancels a NAK that is pending and not yet sent. A NAK
request in the cycle of a commit belongs to a later TLP, so it schedules a new NAK.

The AckNak latency timer starts when an ACK becomes pending and makes it urgent when it reaches the
``ACKNAK_LATENCY`` register. A NAK is urgent at once.

Transmit path
-------------

Flow-control credits
~~~~~~~~~~~~~~~~~~~~

fc_credit keeps, for each of posted, non-posted and completion TLPs, the far end's header and data credit
limits (8 and 12 bits, modulo) from its InitFC and UpdateFC DLLPs, and the credits that we have consumed. An
InitFC value of 0 means infinite credit. A TLP offered on ``tl_tx_*`` passes the gate at its first beat only
if it fits the limits of its type. It waits otherwise, and the transaction layer can't withdraw it. So that
a blocked TLP never holds up the others, ``tl_tx_credit_p``, ``tl_tx_credit_np`` and ``tl_tx_credit_cpl``
show for each type whether the credits left after the gate cover n maximum TLPs. A maximum TLP takes one
header and 16 data credits, and a non-posted one offered on its flag one header and one data credit, so
the transaction layer offers a non-posted TLP of at most four payload dwords on ``tl_tx_credit_np``. Here
n is one more than the TLPs of that type taken on ``tl_tx_*`` but not yet through the gate. An
infinite limit always covers, and more than 128 headers or 2048 data credits left, which a far end never
grants, never covers. The flags are registered and count a TLP from the cycle after its sop beat is taken.
A TLP has at least two beats, so the next sop beat can't be offered earlier, and no further margin is needed.
The transaction layer must offer only TLPs whose type shows credit in the cycle it offers the sop beat, and
such a TLP never waits at the gate for credit. No TLP is accepted before the far end's InitFC DLLPs of all
three types have arrived.

We advertise the 4 KB receive buffer as 256 credits. Each header credit and each 16-byte data credit is
one buffer entry:

==========  ==============  ============  =======
Type        Header credits  Data credits  Entries
==========  ==============  ============  =======
posted      12              192           204
non-posted  4               4             8
completion  4               40            44
total       20              236           256
==========  ==============  ============  =======

A TLP with h header dwords and p payload dwords fills (h + p) / 4 entries rounded up, which is never more
than its 1 + p / 4 (rounded up) credits, so the buffer can't overflow while the far end honours credits.
When the transaction layer takes a TLP, fc_credit adds its credits to CREDITS_ALLOCATED and asks for an
UpdateFC of that type.

Transmit link layer
~~~~~~~~~~~~~~~~~~~

tx_dll gives each accepted TLP the next sequence number, writes the TLP without its sequence number and
LCRC into the replay buffer, and sends the sequence dword, the TLP and its LCRC to tx_frame. The replay
buffer is 1,024 x 64 in four banks of one fakeram_256x64, chosen by address bits 9:8, and each TLP starts at
a new word. Each of the 128 entries of the replay index holds the start address and the word count of one
unacknowledged TLP, so a replay knows where a TLP ends before its first word returns. A TLP is accepted
only when the index has a free entry and the buffer has room for a maximum TLP (34 words), since its size
is not known before its first beat. No TLP is accepted during a replay.

An ACK or NAK is classified against the TLPs fully accepted before its cycle, so it never purges a TLP
still being accepted. An ACK purges every TLP up to and including its sequence number. A NAK purges in the
same way and then replays every TLP still held, in order. A NAK or replay timer expiry that comes while a
TLP is being accepted starts the replay after that TLP's last word, and the first replay read may follow
the last write at once because the SRAM wrapper keeps the order of its requests.

The replay timer runs while any TLP is unacknowledged and no replay runs. It restarts when an ACK purges
something and when a replay starts, and it starts a replay once its count is at or above ``REPLAY_TIMEOUT``,
so a lower limit written while it runs starts a replay at once. Four replays in a row without a purge are
counted as a replay rollover, and replay then goes on.

A replay reads the buffer while ``tl_tx_ready`` is low, so the single-port macros never read and write in
one cycle. A replayed TLP gets its sequence number and LCRC rebuilt on its way out. The read takes three
cycles, and tx_frame can stall in mid-TLP for a marker set, so reads are requested only while the reads in
flight and the entries of the output queue towards tx_frame are fewer than four. After each replayed TLP
the next one is the TLP with the following sequence number if it is still held, otherwise the oldest held
TLP if the following one was purged meanwhile, and otherwise the replay ends. ``tl_tx_ready`` stays low
after a replay until its last read has left the SRAM wrapper, three cycles after the request, because new
TLP words go straight to the LCRC stage and would meet the last replayed words there.

Requests that meet during a replay are settled as follows:

- An ACK or NAK that purges the TLP now being replayed lets that TLP finish, since its words can't be
  overwritten while ``tl_tx_ready`` is low. The replay then goes on as above.
- A NAK during a replay makes the replay start again from the oldest TLP still held, once the current TLP
  has ended.
- An ACK or NAK whose sequence number is older than the oldest held TLP purges nothing. One that is newer
  than the newest accepted TLP, including the TLP being accepted in that cycle, is ignored.

DLLPs and transmit framing
~~~~~~~~~~~~~~~~~~~~~~~~~~

dllp_gen builds DLLP frames of one or two DLLPs. After reset it sends an InitFC set of two frames, P with NP
and then Cpl alone. It repeats the set every 1,024 cycles until fc_credit has the far end's InitFCs, and once
more as soon as they have all arrived. Then it sends ACK or NAK and UpdateFC together when both are pending.

tx_frame sends, at each frame boundary, in this order:

#. a marker set, once 1,024 words have passed since the last one,
#. a DLLP frame, when one is ready and either no TLP is waiting, or three TLPs have been sent since the last
   DLLP frame, or the ACK or NAK is urgent,
#. the next frame of a TLP, cutting it into frames of 64 dwords,
#. idle dwords.

The two frames of one TLP may have a marker set between them, but no DLLP frame. With TLPs waiting, an ACK
and an UpdateFC therefore travel together in one two-word frame at most once every three TLPs. With the
transmitter idle an ACK leaves at once.

tx_stripe registers the framed stream near the centre and again at each lane's end, so each lane's outputs
leave from registers beside their pins.

Registers
---------

The AHB-Lite slave runs on hclk and hands each access to the registers on core_clk by a toggle handshake
with held address and data. The register map is in the interface notes.

ECO 1: skip-word counters
-------------------------

Release 1.1 adds four counters that show each lane's clock compensation, taken as an ECO on the routed
database of release 1.0. Their addresses, access rules and reset behaviour are in the interface notes. Each
lane reports its drops and repeats to the registers on core_clk, where the four counters sit beside the
error counters and share their read-clear path.

Repeats happen on core_clk, so lane_rx registers each repeat cycle and the registers count it. Drops happen
on the write side, and we can't bound their spacing. A skip word is dropped while the registered fill flag
is set, and that flag sees a drop two recovered-clock cycles late. Two skip words in a row, which the link
allows on either lane, are therefore both dropped, one cycle apart. A toggle per drop would lose one of them.

Each lane therefore keeps a 2-bit Gray count of its drops on rx_clkN. It crosses into core_clk through a
two-flop synchronizer like the pointers, with the same 640 ps bound and cut hold, and its two bits are held
within the same 200 ps of each other, which the Gray report checks. Two steps that arrived out of order
would read as six drops for two. The core side subtracts
the count it saw in the cycle before, which gives 0, 1 or 2 drops a cycle. The count steps at most once a
recovered-clock period of at least 799.76 ps, and a core period is 800 ps, so at most two steps fall between
two samples, even where one sample resolves a bit that was changing at its edge. Two bits tell four values
apart, so one value is left as margin. The bench asserts that no cycle sees more than two.

The Gray count clears with the write pointer, eight cycles into the lane's reset, and it stays at 0 until
writing resumes. The core side ignores the count while the lane's in-reset flag is set, and the register
that holds the last seen count has no reset, so that it follows the synchronized count through every
reset. A clear is never taken as drops, because the in-reset flag reaches the core side at least five
core cycles before the cleared count and falls at least three cycles after it has settled.

The ECO adds these registers and the changed read path (``ack_rdata`` and ``ack_error``) to the routed
block, with the fan-in cones of the new synthesis. The new lane flops stay in their lane's region, the
counters go next to the register block, and the new scan flops join the chain of their clock. The flow
is described in the run record of the ECO.

Sizes and margins
-----------------

The figures of this section are at the standard grade's 0.8 ns unless they say otherwise. Those that change
with the grade are derived for the fast grade under "Fast grade" at the end of the section.

Figures that the testbench measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``tx_tlp_cycles``
     - in the sustained workload, the median number of core cycles between the first words of consecutive
       256-byte memory-write TLPs at the lane outputs
     - 36
   * - ``rx_tlp_cycles``
     - the same at ``tl_rx_*``, with the far end sending such TLPs back to back under a credit loop that the
       receive buffer covers, and a second run that gives the rate over an 800 ns loop
     - 36
   * - ``ack_cycles``
     - in the acknowledge-latency run, the largest number of core cycles from the last word of a TLP at the
       lane inputs to the first word of its ACK at the lane outputs, at zero lane skew with nothing else
       waiting to transmit
     - 28

Elastic buffer
~~~~~~~~~~~~~~

A dropped skip word moves the fill by one word, and a repeated one usually by two, since the read side holds
it for two cycles (the counters of release 1.1 show it). A correction is made only where a skip word arrives. Between two skip words the
fill drifts by the spacing times the frequency offset, which is 1,024 x 300e-6 = 0.31 words for skip words
1,024 words apart at 300 ppm. The fill stays bounded as long as that drift is below one word, so skip words
must be less than 1 / 300e-6 = 3,333 words apart. At 1,024 words only about one skip word in three has to
be dropped or repeated, and the fill never moves more than a third of a word between corrections.

With the thresholds as built, the fill stays within these bands:

===============  ============  =========================================================
Recovered clock  Fill          Correction
===============  ============  =========================================================
nominal          4 words       none
+300 ppm         5 to 6 words  skip words dropped where the write side sees more than 6
-300 ppm         3 to 5 words  skip words repeated where the read side sees fewer than 2
===============  ============  =========================================================

Ten entries stay free above the highest fill and three words stay below the lowest. The depth of 16 is set
by the pointers rather than by the drift. Gray pointers with a wrap bit need a power-of-two depth, and the
pessimistic full flag compares with a read pointer up to three cycles old, so the buffer needs 6 + 3 = 9
entries to keep the write side from seeing a false full. Eight entries are too few, and 16 is the next size.

At the nominal fill of four words a word waits four core cycles behind the words ahead of it and one more
in the output register, after one or two cycles for the input register and the entry write. That is about
seven core cycles from the lane pins to the lane output, inside the eight of the acknowledge budget below.
At the top of the +300 ppm band it is two cycles more, which the budget's margin covers.

Skip-word spacing and lane markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our transmitter's only skip words are those of its marker sets. A set falls due 1,024 words after the
previous one and waits for the open frame to end. The longest frame is 65 dwords, so the wait is at most 32
words and consecutive sets are 1,024 to 1,056 words apart. This holds while the transaction layer offers
each TLP's beats without pauses. A pause inside a TLP is sent as idle dwords inside the open frame and
delays the set by its own length.

The far end must keep the same spacing, a skip word on each lane at least once in every 1,056 words. The
drift over that spacing is 0.32 words at 300 ppm, a factor of three inside the 3,333-word limit above, so
each lane may place its skip words independently, but at any point one lane may have sent at most two skip
words more than the other.

Marker sets go only between frames because each one is the point where a receiver finds the frame boundaries
again. A header error or a loss of bonding costs the traffic up to the far end's next marker set, at most 845
ns at our own spacing. Lost TLPs are recovered by replay, and lost router frames are counted.

The marker interval must also exceed about twice the tolerated skew. Bonding pairs the first marker that
each deskew buffer stores after a flush. If the late lane still had the previous set's marker to
deliver, it would store that one while the early lane stores the next, and the pair would be one interval
apart. That wrong pair survives every later marker check, so it must be ruled out by the search limit. The
late lane's buffer then holds one interval less the skew before the early lane's marker arrives, and the
search flushes it at ``DESKEW_DEPTH - 2`` words. A wrong pair is therefore impossible when the interval is
at least ``DESKEW_DEPTH - 2`` plus the skew, which is twice the tolerated skew plus six words. That is 38
words at a depth of 24 and 54 at 32. Our 1,024 words are far above it, and the far end must keep its
marker sets at least 64 words apart.

Deskew depth and tolerated skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tolerated lane-to-lane skew is ``DESKEW_DEPTH - 8`` words of 0.8 ns each. At the chosen depth of 32
that is 24 words or 19.2 ns. The allowed depths of 16 to 32 would give 6.4 ns to 19.2 ns.

The eight entries kept aside cover the words that one lane has delivered and the other has not for reasons
other than the skew at the pins. Their planned allocation is:

=======  =========================================================================================
Entries  Cause
=======  =========================================================================================
2        the two elastic buffers at different points of their fill bands
2        skip words at different places on the two lanes, each discarded by its own deskew buffer
2        the alignment pipeline (marker pair seen, alignment registered, first read a cycle later)
2        the search limit at ``DESKEW_DEPTH - 2``
=======  =========================================================================================

The hand-off runs at +300 ppm and at -300 ppm with the maximum tolerated skew check this allocation. A
run at +300 ppm one word beyond it checks the rule for a larger skew under "Deskew and bonding".

Frame cost and transmit spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================================================================  ======  =====
On the link                                                                      Dwords  Words
===============================================================================  ======  =====
256-byte memory write (frames of 64 and 6 payload dwords, each with its header)  72      36
ACK and UpdateFC in one DLLP frame                                               4       2
ACK alone                                                                        3       1.5
marker set                                                                       4       2
===============================================================================  ======  =====

Back-to-back 256-byte writes under full-duplex load carry one combined DLLP frame per three TLPs, 3 x 72 +
4 = 220 dwords, so the TLP starts are 36, 36 and 38 words apart. A marker set adds two words to about one
interval in 28, since 1,024 words hold about 28 such intervals. At most 1/3 + 1/28, about 37%, of the
intervals grow, and the median stays at 36 cycles. With an ACK frame after every TLP each interval would
grow by 1.5 words, and the median would be 37 or more.

Receive credit loop
~~~~~~~~~~~~~~~~~~~

The credit loop runs from the far end sending a TLP's first word to its receiving the UpdateFC that returns
that TLP's credits. It includes our own share: the receive path, the wait for the LCRC check, the transfer
to the transaction layer, and the UpdateFC, which under contention waits for the next DLLP frame. That share
is planned at 70 to 100 ns.

The posted credits are 12 headers and 192 data credits, which is 12 TLPs of 256 bytes in flight. Full rate
is one such TLP every 36 cycles, so it needs a credit loop of at most 12 x 36 = 432 cycles, or 345.6 ns.
Over a longer loop the rate is 12 TLPs per loop:

==============  ==============  ===========  ==========
Credit loop     Cycles per TLP  TLP payload  Link words
==============  ==============  ===========  ==========
up to 345.6 ns  36              71.1 Gb/s    80 Gb/s
800 ns          83.3            30.7 Gb/s    34.6 Gb/s
==============  ==============  ===========  ==========

The buffer size is the requirement's, so we state this bound rather than enlarge the buffer (Design
review, case 5).

Replay buffer and index
~~~~~~~~~~~~~~~~~~~~~~~

A 256-byte write is stored as its 4 header and 64 payload dwords, 34 words, since the sequence number and
LCRC are rebuilt on replay. The acknowledge round trip of 800 ns is 1,000 cycles. At one TLP every 36
cycles, 27.8 TLPs or 944 words are unacknowledged when the next one starts, and its acceptance needs room
for a maximum TLP of 34 more, so 978 of the 1,024 words must be usable. Over all TLP sizes the worst case
is about 1,000 words, for payloads near 57 dwords, whose stored size is closest to their size on the link.

The index allows 128 TLPs per round trip, one every 7.8 cycles. TLPs of 8 words (16 dwords) or more on the
link therefore keep the link full, and 64-byte writes (11.5 words) run at full rate. Shorter TLPs, which
are those with payloads of at most 32 bytes after a 4-dword header or 36 bytes after a 3-dword header, are
limited to 128 per round trip, 160 million per second at 800 ns.

Acknowledge latency
~~~~~~~~~~~~~~~~~~~

The path from a TLP's last word at the lane inputs to the first word of its ACK at the lane outputs has
this planned budget, at zero skew and with the transmitter idle:

=========================================================  ============  ===========
Step                                                       Unit          Core cycles
=========================================================  ============  ===========
input register and elastic buffer write                    lane_rx       2
elastic buffer at nominal fill, to the read-side register  lane_rx       6
transport to the centre                                    deskew        1
deskew at zero skew and bonding                            deskew, bond  3
frame parsing                                              rx_frame      1
LCRC close and sequence check                              rx_dll        3
ACK scheduling                                             ack_sched     1
ACK DLLP with CRC-16                                       dllp_gen      2
arbitration and tunnel header                              tx_frame      2
striping, transport and output register                    tx_stripe     2
total, against 28                                                        23
=========================================================  ============  ===========

The five cycles of margin also cover the top of the elastic buffer's band and any unit that needs more.

Fast grade
~~~~~~~~~~

The fast grade keeps every count in cycles and words: 36 cycles per 256-byte TLP, at most 28 cycles of
acknowledge latency, a deskew depth of 32, the credits and the replay buffer. A figure in cycles therefore
stays, and one in nanoseconds shrinks by 0.72727 / 0.8 = 0.909. The acknowledge round trip of 800 ns and the
credit loop are the host's figures in nanoseconds and do not shrink, so they take more cycles. 800 ns is
1,100 cycles at the fast grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
     - Derivation at the fast grade
   * - link rate each way
     - 80 Gb/s
     - 88 Gb/s
     - 64 bits / 0.72727 ns
   * - tolerated lane skew at a deskew depth of 32
     - 19.2 ns
     - 17.5 ns
     - (32 - 8) x 0.72727 = 17.45 ns. The allowed depths of 16 to 32 give 5.8 to 17.5 ns.
   * - one word beyond the tolerated skew
     - 20.0 ns
     - 18.2 ns
     - 25 x 0.72727 = 18.18 ns
   * - acknowledge latency limit
     - 22.4 ns
     - 20.4 ns
     - 28 x 0.72727 = 20.36 ns
   * - traffic lost after a header error, up to the next marker set at our own spacing
     - 845 ns
     - 768 ns
     - 1,056 x 0.72727 = 768.0 ns
   * - credit loop that keeps the receive side at one 256-byte TLP every 36 cycles
     - 345.6 ns
     - 314.2 ns
     - 12 x 36 = 432 cycles, and 432 x 0.72727 = 314.2 ns
   * - TLP payload received at that rate
     - 71.1 Gb/s
     - 78.2 Gb/s
     - 2,048 bits / (36 x 0.72727 ns) = 2,048 / 26.18 ns
   * - receive rate over an 800 ns credit loop
     - 83.3 cycles per TLP
     - 91.7 cycles per TLP
     - 1,100 / 12. Both grades take 12 TLPs per loop, 30.7 Gb/s of payload and 34.6 Gb/s of link words.
   * - acknowledge round trip up to which a 256-byte TLP is sent every 36 cycles
     - 848 ns
     - 771 ns
     - 30 x 36 - 20 = 1,060 cycles, and 1,060 x 0.72727 = 770.9 ns (below)
   * - mean spacing of 256-byte TLPs sent back to back at an 800 ns round trip, transmit only
     - 36 cycles, 28.8 ns
     - 37.3 to 38 cycles, 27.2 to 27.6 ns
     - (1,100 + 20) / 30 = 37.3 to (1,100 + 40) / 30 = 38.0 cycles (below)
   * - shortest TLP on the link that the replay index does not hold back at 800 ns
     - 8 words
     - 9 words
     - 128 entries per 1,120 cycles, one TLP every 8.75 cycles
   * - drop-count steps between two core samples (ECO 1)
     - at most 2
     - at most 2
     - a recovered-clock period of at least 727.05 ps against a core period of 727.27 ps, the same ratio as
       799.76 ps to 800 ps

Our own share of the credit loop is core cycles, so it falls from 70 to 100 ns to about 64 to 91 ns. That
leaves the far end about 223 to 251 ns of the 314.2 ns loop, against 246 to 276 ns of 345.6 ns at the
standard grade.

The replay buffer accepts a TLP only while it has room for a maximum TLP. It therefore holds at most 30
TLPs of 34 words (1,020 of its 1,024 words), and the 31st waits until the first is purged. A TLP keeps its
space from its acceptance to the ACK that purges it, which is the round trip (from its first word at the
lane outputs to the ACK at the lane inputs) plus our own share. The share is about 20 cycles at zero skew:
16 on the receive side (the first six rows of the acknowledge budget) and about 4 from ``tl_tx_*`` to the
lane outputs. Lane skew, the elastic buffers' fill and a DLLP frame or marker set ahead of the TLP can raise
it to about 40.

At one TLP every 36 cycles, 30 TLPs span 1,080 cycles, so the rate holds for a round trip of up to 1,060
cycles. That is 848 ns at the standard grade, above the 800 ns asked for, but only 771 ns at the fast grade.
At 800 ns the fast grade can send at most 30 TLPs in every 1,120 to 1,140 cycles, one every 37.3 to 38
cycles on average, or 27.2 to 27.6 ns. That is still faster than the standard grade's 28.8 ns. Under
full-duplex load a DLLP frame follows every third TLP, so the starts are 36.7 cycles apart on average at
either grade (110 words for three TLPs, under "Frame cost and transmit spacing"), and the buffer costs the
workload 0.7 to 1.3 cycles per TLP. The median spacing can still read 36, because ACKs that free three or
four TLPs at once gather the waits into one long gap. The testbench therefore prints the mean spacing
beside the median (Design review, case 60).

Other sizes are held back in the same way. A TLP of s stored words can have the integer part of 990 / s,
plus one, in flight, and at 800 ns the fast grade sends at most that many per 1,120 cycles. With 4-dword
headers the largest loss is at payloads of 57 dwords, one TLP every 35.0 cycles against 32 on the link. At
every size the fast grade still sends at least as many TLPs per microsecond as the standard grade.

The index holds 128 TLPs per round trip, one every 8.75 cycles over 1,120 cycles. It therefore holds back
only TLPs shorter than 9 words (18 dwords) on the link, against 8 at the standard grade. These are payloads
of at most 40 bytes after a 4-dword header or 44 bytes after a 3-dword header, and they are limited to 128
per round trip, 160 million per second at 800 ns in both grades.

The specification's drop limit counts 5 mW for each SRAM, which is the standard grade's figure. An SRAM's
power rises with its clock like the logic's, so at the fast grade we count 5.5 mW. A static drop follows the
current that the analysis draws, so on the same grid, with the current spread in the same way, it scales with
the power. Release 1.3 read 2.36% of VDD and 2.22% of VSS at 75.0 mW with 5 mW for each SRAM (record "Spares
and revision field, release 1.3"). Scaling the whole power by 1.1, which counts its 0.86 mW of leakage
slightly high, we estimate the fast grade's drop at 2.36 x 1.1 = 2.60% of VDD and 2.22 x 1.1 = 2.44% of VSS.
At the fast grade's power goal of 84.5 mW the estimate is 2.36 x 84.5 / 75.0 = 2.66% of VDD and 2.50% of VSS.
Both are under the 3% limit. They are estimates, because they rest on release 1.3's layout, on linear scaling
and on the abstract SRAM model.

The testbench measures these figures at 0.72727 ns (record "Bench grades: the testbench at 0.8 ns and
0.72727 ns"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived above
     - Testbench at 0.72727 ns
   * - tolerated lane skew
     - 17.45 ns
     - ppm_plus and ppm_minus pass at +17.455 and -17.455 ns; skew_beyond, one word more (+18.182 ns), loses
       the data that it must
   * - acknowledge latency
     - at most 28 cycles, 20.4 ns
     - 21 cycles, 15.3 ns
   * - receive side at full rate, under a credit loop that the buffer covers
     - 36 cycles per 256-byte TLP
     - median 36, mean 36.57
   * - receive rate over an 800 ns credit loop
     - 30.7 Gb/s of payload
     - 29.57 Gb/s, counted over 7.3 loops (the window is a whole number of loops only at 0.8 ns)
   * - 256-byte writes with every ACK 800 ns after its TLP
     - mean 37.3 to 38 cycles, median 36
     - mean 37.32, median 36
   * - 256-byte writes in the sustained workload, ACKs at a mean round trip of 721 ns (largest 763 ns)
     - 36 cycles up to a 771 ns round trip
     - median 36, mean 36.74 (36.75 at 0.8 ns)

Protocol models
---------------

We model-checked the ACK/NAK and replay rules in Murphi before writing tx_dll, rx_dll and ack_sched.
``make model`` runs both models with rumur, and each must finish within five minutes.

The message model has one transmitter and one receiver joined by a link in each direction that can lose
TLPs and DLLPs and corrupt TLPs, but never reorders them. The pipeline model follows the replay path of
tx_dll cycle by cycle, with the replay index, the buffer pointers, the three-cycle read of the SRAM wrapper
and the LCRC stage, while ACKs, NAKs and timer expiries arrive in any cycle.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
   * - messages
     - sequence modulo 4 (duplicate window 2), 5 TLPs, replay buffer 2, links 2 each way, 2 verdicts
       pending, receive buffer 2, at most 2 faults
     - 11,153,107
   * - replay pipeline
     - sequence modulo 6, index 3, buffer 4 words, TLPs of 1 or 2 words, output queue 4
     - 186,452

Both models check that the transaction layer gets every TLP exactly once and in order, that the replay buffer
frees only acknowledged TLPs and never holds more than it can, that each replay sends exactly the TLPs still
held, in order, and never an overwritten word, and that the index and pointers describe the held TLPs back to
back. They also check that from every reachable state the transfer can still complete and a replay can end.

The sizes are the smallest at which the requests collide. Sequence numbers wrap during a run, a TLP is written
behind one whose LCRC fails, and an ACK purges the TLP being replayed together with the one after it. The
message model leaves out flow-control credits, DLLP framing and arbitration, malformed TLPs, the rollover
count, resets and the timer values. It rolls back after every failed TLP, including one that was never
written, so the narrower rollback under "Receive link layer" is not checked by the model. The pipeline model
leaves out the receiver, the LCRC values, the banks (one macro stands for all four) and pauses of the
transaction layer inside a TLP.

Writing the models settled the extent of a rollback and the verdicts that it voids, and the relation of
NAK_SCHEDULED to a pending NAK (under "Receive link layer" and "ACK/NAK scheduling"). They also settled the
drain after a replay, a NAK during the acceptance of a TLP, the read throttle, the choice of the next
replayed TLP, the contents of an index entry, the classification of an ACK or NAK and the hold of the
replay timer (under "Transmit link layer"). Each counterexample is a directed case of the testbench:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - TLP n lost, n+1 with a bad LCRC, replayed n directly behind it
     - n committed and acknowledged at once, NAK of n-1 or of n as the NAK leaves before or after n's
       commit, n and n+1 delivered once, in order, and a later resend of n counted as a duplicate
   * - a good TLP followed without a gap by a TLP cut by a marker, or by one meeting a full receive buffer,
       within 3 cycles of the first one's end
     - the first released and acknowledged, NAK of the first, the second delivered once after the replay
   * - the last two TLPs of a burst lost, nothing following
     - replay at ``REPLAY_TIMEOUT``, both delivered once
   * - ACK naming the TLP whose first beat is accepted in that cycle
     - ACK ignored, TLP kept for replay
   * - NAK while a short TLP is accepted, next TLP offered at once
     - replayed TLP whole on the lanes, then the new one
   * - three TLPs held, timer replay, ACK of the second in the replay's first cycle
     - first TLP completed, then only the third
   * - one TLP held, NAK, ACK of it during its replay, new TLP offered
     - ``tl_tx_ready`` low until the replayed TLP has left, new TLP sent once

Clocks and resets
-----------------

================  ==============================================  ==============================================  ==========
Clock             Standard grade                                  Fast grade                                      Scan shift
================  ==============================================  ==============================================  ==========
core_clk          0.8 ns (1.25 GHz)                               0.72727 ns (1.375 GHz)                          10 ns
rx_clk0, rx_clk1  0.79976 ns (+300 ppm) to 0.80024 ns (-300 ppm)  0.72705 ns (+300 ppm) to 0.72749 ns (-300 ppm)  10 ns
hclk              2.5 ns                                          2.5 ns                                          10 ns
================  ==============================================  ==============================================  ==========

Scan shift runs at 10 ns in both grades. The constraints time the recovered clocks at their fast end and
take the grade from one variable (section "Speed grades").

The four clocks are asynchronous to each other, and every signal between them crosses by one of these
schemes:

===============================================================  ===========================================
Crossing                                                         Scheme
===============================================================  ===========================================
elastic buffer pointers, between rx_clkN and core_clk both ways  Gray code, two flops
skip-word drop count, rx_clkN to core_clk (release 1.1)          Gray code, two flops
elastic buffer storage to its read multiplexer                   qualified by the synchronized write pointer
lane in-reset flag, rx_clkN to core_clk                          two flops
core-in-reset flag, core_clk to hclk                             two flops
register request and acknowledge, between hclk and core_clk      toggle handshake with held data
reset ports                                                      reset_sync
===============================================================  ===========================================

Each reset port is active low and is synchronized by a reset_sync beside its pin: two flops that assert
asynchronously and release on the clock, followed by two plain flops, whose output is the synchronous reset
of the domain. A reset therefore takes effect on the third edge of its clock after the pin falls and ends on
the fifth edge after it rises. No flop outside a reset_sync has an asynchronous clear, so a reset asserted
near a clock edge can't leave a register half written.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rx_rstN_n
     - lane N's write side. The core side sees the lane's in-reset flag, flushes that lane's read side and
       deskew buffer, and bonding waits for new markers.
     - 16 cycles of rx_clkN and 16 of core_clk
   * - core_rst_n
     - everything on core_clk, both lanes' write sides, and both halves of the register handshake
     - 16 cycles of every clock
   * - hresetn
     - the bus interface and both halves of the register handshake. The registers keep their values.
     - 16 cycles of hclk and 16 of core_clk

core_rst_n reaches each lane's write side through that lane's reset_sync, so an elastic buffer never has
only one pointer in reset. The halves of the register handshake each take the combination of core_rst_n
and hresetn through a reset_sync of their own domain, so their toggles never disagree after a reset of one
side. A core-in-reset flag, synchronized to hclk, makes the bus interface answer ERROR while core_clk's
domain is in reset. Meanwhile ``tl_tx_ready``, ``tl_rx_valid`` and ``rtr_valid`` are low and the lanes
send idle words. A reset of one domain loses what was in flight in that domain. After core_rst_n the link
layer starts again from sequence number 0 and sends InitFC, so the far end must be reset with it.

A lane reset is stretched inside lane_rx. The write pointer clears eight recovered-clock cycles after the
synchronized reset asserts, the in-reset flag stays up for eight cycles after it ends, and writing resumes
four cycles after that. The core side has therefore flushed its read side before the cleared pointer can
reach it, and it starts again from an empty buffer.

The minimum lengths follow from the longest chain that a reset has to drive:

======================================================================================  ==========================
Step                                                                                    Cycles
======================================================================================  ==========================
reset_sync, from the pin to the first cleared edge                                      3 of the reset's own clock
in-reset flag or combined reset into the other domain, two flops and the phase          3 of the other clock
flush behind it (read side, deskew buffers, bonding, open frame, held register access)  2 of core_clk
chain                                                                                   8
minimum length, twice the chain                                                         16
======================================================================================  ==========================

The counts are in cycles of each clock, so the same lengths hold in scan shift.

Test
----

In scan shift all four clocks run at 100 MHz from their own ports, and ``scan_en`` and ``test_mode`` are 1.
``test_mode`` holds every reset_sync output inactive. Clock gates take ``scan_en`` on their test enable. The
flops are replaced by scan flops after the floorplan and stitched by location into 16 chains that never mix
clocks: 13 on core_clk and one each on rx_clk0, rx_clk1 and hclk. Synchronizer and reset_sync flops stay
out of the chains. In the RTL each ``scan_out`` is held low.

The chain length follows from the flop count, since the 16 scan ports fix the number of chains. Release
1.4's synthesized netlist has 16,668 registers. The lanes' chains take their own clocks' flops (621 each)
and hclk's chain 64, and 109 synchronizer and reset_sync flops stay out, which leaves 15,253 core_clk scan
flops for 13 chains: 1,173 or 1,174 flops each. The floorplan check holds every core_clk chain to 1,100
to 1,250 flops, room for about 6% more flops, and the 13 to within one flop of each other. A pattern
shifts in about 11.7 us at 100 MHz. The first plan's 600 to 700 flops a chain assumed 11,400 flops.

Floorplan
---------

The outline is long and narrow, about 4:1, running east to west between the PHY to the south and the
transaction layer to the north. Before the first synthesis we size it from estimates:

====================================  ======  ============
Item                                  Count   Area, um2
====================================  ======  ============
flops, counted as SDFHx1 at 0.36 um2  11,400  4,100
other cells at 0.075 um2              41,000  3,100
fakeram_256x64, 16.72 x 42.0 um       6       4,213
core at 52% utilization                       about 22,000
====================================  ======  ============

That is about 297 x 74 um at 4:1. The first synthesis replaced these figures. At RTL freeze the outline
is fixed at a die of 318.60 x 82.89 um and a core of 314.28 x 78.57 um (24,693 um2), from 8,612 um2 of
cells, with every plain flop counted as a scan flop, and 4,213 um2 of SRAM at 52% utilization.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4f7b975, after the whole sign-off run on its layout passed. From then on an
RTL change needs a reason from a report, a review or a failing test, and gets the same review as the plan
did.

.. code-block:: text

    north:  rtr_*   tl_rx_*        core_rst_n core_clk        tl_tx_*
    +---------+---------------------------------------------------+---------+
    | lane 0  |        deskew 0 and 1, bond at the centre         | lane 1  |
    | lane_rx |  rx_frame rx_dll rx_buffer | ack_sched fc_credit  | lane_rx | east:
    | rx_clk0 |                            | tx_dll dllp_gen      | rx_clk1 | AHB-Lite
    | tree    |                            | tx_frame tx_stripe   | tree    | ahb_slave
    | tx0 out |    [RXB0 RXB1]   |   [RPL0 RPL1]  [RPL2 RPL3]     | tx1 out | csr
    +---------+---------------------------------------------------+---------+
    south:  lane 0 pins                                           lane 1 pins
    west: scan and test ports

- The six SRAMs stand in one row flush with the south edge, between the two lane groups, where that edge
  has no pins. Each macro is 42 um tall and has all its pins on its west edge on M4. They go in
  back-to-back pairs, the west macro unrotated and the east one mirrored, so both pin edges of a pair face
  outwards into channels of about 10 um that hold the wrapper registers. Each macro has a 2 um halo.
- The receive buffer pair sits west of the centre, under rx_dll. The two replay pairs sit east of it, under
  tx_dll, and share the channel between them, which widens to two channels where the room allows. Soft
  blockages over the channel mouths keep the logic band out of the channels.
- Each lane end holds its lane_rx, the read side of its elastic buffer, its tx output registers, its reset
  synchronizer and its whole recovered-clock tree. These cells stand in a fence in the lane end's south
  corner, beside the lane pins. The west end is 30 um wide and the east end, which also holds ahb_slave,
  csr and the hclk tree, 45 um. Each fence is as wide as its end and as tall as its cells need at the
  fence density of 50%, counting every plain flop as a scan flop, in whole rows: 22.95 um in the west
  (about 340 um2) and 29.43 um in the east (about 660 um2). The placer keeps every other cell out of a
  fence, so the room above each fence belongs to the centre's logic.
- Deskew and bonding stand in a third fence at the centre of the logic band above the SRAM row, as wide
  as their cells need at the same density (about 1,060 um2, 61.5 x 34.6 um). Both lanes then reach them
  over the same distance, and the frame parser, whose router FIFO is a quarter of the block's cell area,
  has the west half of the band to itself instead of being split around lane 0's deskew buffer.
- The logic band above the SRAM row is about 34 um tall. It holds the link layers, the receive side west
  of the centre and the transmit side east of it.
- The placer aims at the fence density everywhere (PLACE_DENSITY 0.50), since the cells need 46% of the
  free area. Every region, each fence, each whole lane end, the band above the SRAM row, the SRAM row with
  its channels and the whole core, must lie between 35% and 55% placed density. The ceiling is the fence
  density plus the 10% overflow at which global placement stops, and a region that the placer packed past
  it (the centre at 59 to 61% in the first layouts) overflowed global routing. The floor is 70% of the
  fence density, below which a region is room that the logic does not use (the first layouts left each lane
  end at 15 to 19%). The floorplan check holds both (Design review, case 9).

Two core_clk paths run half the block's length: each lane's elastic buffer output to its deskew buffer, and
tx_stripe's centre register to each lane's output registers. Each is a register at each end with only
buffered wire between.

Pins
~~~~

=====  ===============================================================================================
Edge   Ports, from west to east
=====  ===============================================================================================
south  the lane 0 group inside the west end, the lane 1 group inside the east end
north  ``rtr_*``, ``tl_rx_*``, core_rst_n, core_clk at the centre, ``tl_tx_*`` with ``tl_tx_credit_*``
east   hclk, hresetn and the AHB-Lite ports
west   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ===============================================================================================

Inside each lane group the PHY's pin order runs from west to east: ``txN_data[0..31]``, ``txN_ctrl[0..3]``,
``rx_rstN_n``, ``rxN_data[0..15]``, ``rx_clkN``, ``rxN_data[16..31]``, ``rxN_ctrl[0..3]``.

Clock trees and timing budgets
------------------------------

core_clk's root is the north-centre pin. A designed trunk on M6 and M7, at double width and spacing with
LVT buffers, reaches both lane ends and every SRAM pair, and the tree builder builds the leaves below its
taps. The SRAM clock pins hang on the register tree, not on a tree of their own. We plan at most 280 ps of
insertion at the lane ends at the slow corner, against the 350 ps cap, because the tx outputs need it. The
skew is at most 80 ps over every core_clk sink, SRAM clock pins included, and the tx output registers take
the early side of that window.

The trunk has eight taps on one line through the logic band, one at the centre of each eighth of the core,
and a ninth and tenth at the centres of the lane-end fences, each driven by the quarter-point buffer of its
half. Every register of a lane-end fence hangs on its fence's tap and every other register on the tap of
its column. Delay buffers ahead of the early taps bring each tap's mean arrival to that of the latest
column tap, and the lane-end taps to 25 ps ahead of it (LANE_EARLY_PS). A delay buffer is a step of 25 to
45 ps, so each column tap's delay buffers and the tap itself then take the sizes that bring its mean
nearest the target. On release 1.4's first layout the column taps ended 22 ps apart without that step, and
the deskew fence's registers under the latest tap were the latest registers of core_clk.

Each SRAM's clock pin has a buffer of its own beside the pin, fed from the leaf buffer nearest to it or a
level above that, with the level and the buffer size that clock the SRAM nearest the registers' mean
arrival. The pin is a large load, and on release 1.4's first layout a BUFx8 at the end of a leaf clocked
the receive buffer's low SRAM 10.6 ps after the latest register, the latest sink of core_clk.

The repairs behind the tree estimate wires from the placement. For clock wires we take M6's resistance and
capacitance across (11.86 ohm and 0.176 fF a micron) and M5's up and down (19.30 ohm and 0.172 fF), the
platform's layer figures, in place of its clock figure of 51.4 ohm and 0.145 fF. The routed clock wires of
release 1.4's first layout ran 62.1 mm, 47% of it on M6 and M7 and 26% on M4 and M5, at 21.1 ohm a micron
on average, and the trunk and taps at 13 to 15 ohm. On that layout the estimate at M6 and M5 gave core_clk a
mean arrival of 267.1 ps at SS and clocked the tx register u_tx_stripe.lane0_q[16] at 272.0 ps, against
260.9 ps and 270.5 ps routed. The platform's figure gave a mean of 316.7 ps. The router that the flow uses
prices clock nets by their routing layers whatever the setting, and its own estimate clocked that register
at 262.1 ps. The setting
therefore matters to the speed profile behind the tree and to OpenROAD.

Each recovered-clock tree stays inside its lane end and is shallow, planned at 150 ps of insertion, because
hold on the lane inputs grows with it. Its skew limit is 80 ps and its insertion cap 350 ps, as for
core_clk. The hclk tree stays in the east end.

The budgets below are for the slow corner. The uncertainty is 3% of the period (24 ps at 0.8 ns, 75 ps at
2.5 ns), and 1.05 is the 5% OCV derate. Cell delays in the plan column are estimates until the first
placement.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - tx outputs
     - 800 - 320 - 24 = 456 ps must cover 1.05 x (insertion + clock-to-Q + port buffer + wire)
     - 280 ps of insertion, LVT flops (62 ps) and LVT port buffers (43 ps) on the 72 bits, so 1.05 x
       (280 + 62 + 43) = 404 ps and about 50 ps are left for the wire. The registers sit within 10 um of
       their pins (Design review, case 7).
   * - rx input setup
     - data at most 360 ps after the clock at the pin, so the input path has 800 - 24 - 360 = 416 ps plus
       the rx insertion
     - input registers at the pins
   * - rx input hold
     - 60 ps plus the input path must exceed the rx insertion, 8 ps and the hold time
     - shallow rx tree, delay cells on the inputs where needed
   * - north streams
     - 800 - 280 - 24 = 496 ps from the mean clock arrival
     - first and last registers within 30 um of their pins
   * - AHB-Lite
     - 2,500 - 1,250 - 75 = 1,175 ps from the mean clock arrival
     - registers in the east end
   * - SRAM read (estimate)
     - 218 ps in the typical-only model, derated by 10% to 240 ps, then 800 - 24 - 240 = 536 ps for wire,
       skew and the output register's setup
     - output register beside the macro, in its channel
   * - SRAM inputs (estimate)
     - 50 ps setup and hold in the model, derated to 55 ps
     - input registers beside the macro, in its channel
   * - Gray pointers
     - 640 ps datapath, 200 ps spread across the bits of one bus
     - pointer register and first synchronizer flops beside each other in the lane end
   * - other crossings
     - 640 ps datapath
     - source and first synchronizer flop in the same region

The SRAM figures rest on the kit's typical-only model, so every figure that depends on them is an estimate.
Every crossing is bounded by a maximum delay that ignores clock latency, with its hold check cut. None is
looser than 640 ps. A pointer flips one bit per step and steps at most once a period, so the 200 ps spread
keeps each step's bit from arriving after the next step's, and every sample shows a valid code.

Our own scripts measure the SLVT share (at most 25% of cells), the Gray spread, the clock skew and
insertion, and the utilization, where the sign-off checks do not judge them as stated here.

Budgets at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is closed at the fast grade, so these budgets bind it. The port budgets are the neighbours'
figures in picoseconds and do not scale with the period. The setup uncertainty stays 24 ps on core_clk and
the recovered clocks, which is 3.3% of 727 ps, because the specification's limits set 24 ps as the least.
The hold uncertainty stays 8 ps. The Gray bounds of 640 ps and 200 ps stay below the capturing clock's
727 ps period, and the skew and insertion caps stay at 80 ps and 350 ps. hclk runs at 2.5 ns in both grades,
so the AHB-Lite budget does not change.

.. list-table::
   :header-rows: 1

   * - Path, fast grade at SS
     - Budget
     - Plan
   * - tx outputs
     - 727 - 320 - 24 = 383 ps must cover 1.05 x (insertion + clock-to-Q + port buffer + wire)
     - the tx outputs' slack against the 10 ps goal, at the measured lane end. 240 ps of insertion was the
       first estimate (1.05 x (240 + 62 + 43) = 362 ps). Release 1.4's layout meets them by 28.3 ps at
       267.1 ps, so the trunk stays release 1.3's
   * - north inputs
     - 727 - 280 - 24 = 423 ps from the mean arrival, less the time by which the capturing register's clock
       runs ahead of the mean
     - first register within 30 um of its pin and clocked between the mean arrival and 36 ps after it, with
       at most about 300 ps of logic ahead of it
   * - north outputs
     - 423 ps to the pin, less the time by which the launching register's clock runs behind the mean
     - last register within 30 um of its pin and clocked between 36 ps before the mean arrival and the mean
   * - rx input setup
     - 727 - 24 - 360 = 343 ps plus the rx insertion
     - as at the standard grade, input registers at the pins
   * - SRAM read (estimate)
     - 240 ps with the derate, then 727 - 24 - 240 = 463 ps for wire, skew and the output register's setup
     - as at the standard grade, output register beside the macro
   * - core_clk internal paths
     - 727 - 24 = 703 ps less setup and skew
     - release 1.3 met +54.1 ps at 800 ps (record "Spares and revision field, release 1.3"), so its worst
       path would miss by about 73 - 54 = 19 ps at 727 ps before any work

Sign-off holds every register on a port path within the larger of 5% of the period and 30 ps of its
clock's mean arrival, at every corner. That is 36.4 ps at the fast grade (5% of 727.27 ps) and 40 ps at the
standard grade, so the fast grade's window binds the one layout. With release 1.3's mean arrival of about
284 ps at SS, lane ends at 240 ps would put the tx registers 44 ps ahead of the mean and fail both grades.
The lane end is therefore shortened, by speeding up the trunk so that the mean falls with it, only if the
tx outputs miss their goal. Where tx output registers must then run more than 36 ps ahead of the mean, the
sign-off configuration lists them as registers clocked apart for pin timing, with the PHY's pin timing as
the reason, and no other register (Design review, case 59). Release 1.4's layout needs neither: its tx
registers sit 5.8 to 20.2 ps ahead of a 263.2 ps mean at SS.

Power grid
----------

The grid has M1 rails and M2 followpins, straps on M5 and M6, and a top mesh on M8 and M9 that carries the
block's supply pins. M7 is the top signal layer, so it carries only the straps that join M6 to M8, at a wide
pitch. Each SRAM brings its supply on M4 stripes across its width, and the M5 straps land on them. The rows
in the channels end at the SRAM halos, up to 4.7 um from the nearest regular M5 pair, so an extra M5 pair
stands just outside each halo and feeds those row ends, where the clock tree's leaf buffers gather.

The static IR drop is at most 3% of the supply on each rail, counting 5 mW for each SRAM and the logic's
power from the activity of the sustained workload. The analysis feeds the grid at the points where the chip
grid lands on the top mesh, as the integration notes state. The 3% is the block's own share, from its
supply pins down, since the drop in the chip grid above adds to it.

Power
-----

Release 1.1 drew 79.8 mW on the sustained workload at the typical corner, an estimate because the SRAMs
are abstract models. The SRAMs took 51.0 mW of it, 30 mW as the 5 mW that the limits count for each one and
20.2 mW at their clock pins, which the model charges on every edge whatever the chip enable does. Of the
28.8 mW that is not SRAM, the clock network took 16.9 mW (tree 7.9, gates 0.6, flop clock pins 8.4), the
rest of the flops 5.8 mW, the logic 5.7 mW and hold buffers 0.3 mW. 3,034 flops were clocked in cycles in
which they did not change, at 4.5 mW. The breakdown by unit and register group is in runs/power-01.rst and
comes from ``make power-report``.

Release 1.2 keeps the function, bench, pins and outline of release 1.1, and aims at:

- power at most 77.0 mW, which is 2.8 mW or about 10% off the power that is not SRAM;
- cell area at most 9,600 um2 (release 1.1: 9,786.7);
- setup slack at least +20 ps and hold slack at least +3 ps at sign-off (release 1.1: +29.7 and +4.0), so
  that a later ECO still has room;
- at most 1,000 hold buffers (release 1.1: 2,340), no gcell edge over capacity after global routing, every
  region at most 55% placed density and each lane-end fence at most 53%.

We do not gate the SRAM clocks. A real memory gates its internal clock on its chip enable, so the 20 mW
that a gate would save exists only in the model.

Clock gates
~~~~~~~~~~~

Register groups that the breakdown showed clocked while idle load through a clock gate. Each enable is the
condition under which the group can take a new value, reset included, so the gate replaces the group's hold
multiplexer and changes no register's value in any cycle. Every gate takes scan_en as its test enable.

.. list-table::
   :header-rows: 1

   * - Register group
     - Gates x bits
     - Enable
   * - SRAM wrapper rdata (u_tx_dll.g_bank[0..3].u_sram, u_rx_buffer.u_mem_low and u_mem_high)
     - 6 x 64
     - read_q: a read was issued to the macro at the edge before (chip enable with write enable low)
   * - u_tx_dll.g_queue[e] (queue data, dword enables, start and end)
     - 8 x 68
     - a beat leaves the realignment stage (align_valid_q) and the queue write pointer is e
   * - u_tx_dll next_seq_q, open_seq_q, open_start_q
     - 1 x 34
     - reset, or the first beat of a TLP is accepted
   * - u_tx_dll read_addr_q, read_left_q, read_first_q
     - 1 x 17
     - reset, replay state LOAD, or a replay word is read
   * - u_csr access_addr, access_write, access_wdata
     - 1 x 27
     - a new bus request: the synchronized request toggle differs from the last one seen
   * - u_csr.replay_timeout, u_csr.acknak_latency
     - 2 x 16
     - reset, or a register write to that address
   * - u_csr.g_count[i].error_count_q
     - 16 x 16
     - reset, a read of counter i (read-to-clear), or event i with the count below 0xFFFF
   * - u_csr.g_skip[i].skip_count_q
     - 4 x 16
     - reset, a read of counter i, or a skip event for counter i
   * - u_csr.ack_rdata
     - 1 x 32
     - a register access is acknowledged
   * - u_rx_frame.body0_q, u_rx_frame.body1_q
     - 2 x 32
     - a DLLP frame's first, or second, body dword arrives in either half of the parsed word
   * - u_rx_frame.g_slot[k].dllp_slot_q
     - 4 x 48
     - a DLLP CRC dword arrives with slot room and k is the write slot, or the slot after it when the frame
       carries two DLLPs
   * - u_rx_frame r1_even_q, r1_odd_q, r1_two_q, r1_swap_q
     - 1 x 68
     - a router FIFO read is issued
   * - u_rx_frame.rtr_data
     - 1 x 64
     - the router output register loads (rtr_valid low or rtr_ready high) with read data waiting
   * - u_fc_credit.g_fifo[e] (data, start, end, dword enables, type, credits needed)
     - 3 x 76
     - a transmit beat is accepted and the FIFO write pointer is e
   * - u_fc_credit.g_type[t] limit registers
     - 3 x 20
     - reset, or an FC DLLP of type t (the first InitFC, or an UpdateFC after it)
   * - u_fc_credit.g_type[t] available-credit registers
     - 3 x 20
     - reset, the first InitFC of type t, an UpdateFC delta for t, or a type-t TLP passing the credit gate
   * - u_fc_credit.g_alloc[t] allocated-credit registers
     - 3 x 20
     - reset, or receive buffer space of type t is freed
   * - u_tx_frame.dllp_q
     - 1 x 96
     - a DLLP frame is taken, or a DLLP frame is being sent with more than one dword left

Groups that load every cycle (the SRAM write data and address, the DLLP generator's frame, the credit
deltas), busy pipelines and groups under about 16 bits keep a free clock. The access registers of u_csr
and its ack_rdata stand at the two ends of the register handshake's crossing, and their gates open on the
same conditions that loaded them before, so the handshake's rules are unchanged.

Layout changes
~~~~~~~~~~~~~~

- Hold repair aims at +3 ps over the 8 ps uncertainty and buffers only the ends that miss it. A margin of
  exactly 0 had the router pad ends that met hold narrowly, which gave 1,432 of release 1.1's buffers.
- The scan chains are ordered again after the clock tree: the flops of one leaf follow each other, and the
  leaves follow in steps of 10 ps of arrival, latest first. The chains keep their flops, ports and lengths.
  The stitch by location after the first placement had left links that the later placement pulled apart,
  so the new order also takes about 270,000 um off the placed wire length.
- The clock tree's leaves take 30 sinks, not 20.
- A last hold ECO times the routed layout on sign-off's constraints and parasitics of each corner, in
  functional and shift mode, and inserts buffers only where an end misses +3 ps.
- Power recovery by sizing on paths with slack was tried and left out: it saved 0.08 mW for 12.7 ps of
  setup slack (runs/power-02.rst).

Spare cells and the revision field
----------------------------------

Release 1.3 is an all-layer revision that prepares the base layers for fixes in metal alone. It keeps
release 1.2's function apart from the ID register, and its bench figures, ports, pins and outline. It adds
spare cells across the floorplan and a revision field held by tie cells, so that the next fix and the
next revision number need only new metal and vias. Its goals, from release 1.2's figures:

- power at most 75.5 mW (release 1.2: 75.1 mW, an estimate), with room for the spares' leakage and a new
  placement;
- cell area at most 9,700 um2 (release 1.2: 9,509.6 um2), about 2% for the spares and the revision ties;
- setup slack at least +20 ps and hold slack at least +3 ps at sign-off, as in release 1.2;
- at most 1,000 hold buffers, no gcell edge over capacity, every region at most 55% and each lane-end
  fence at most 53% of placed density with the spares counted, and an SLVT share of at most 25%.

Revision field
~~~~~~~~~~~~~~

Each of the 16 revision bits of the ID register comes from a tie cell inside a ``revision_bit`` wrapper,
which synthesis keeps like the clock-gate and synchronizer wrappers. The flow holds these cells and their
nets before its tie repair, which would otherwise replace them by new tie cells at their loads. After
global placement each one gets a spare tie cell of the other value in the next sites of its row
(``spare_revision_N``). A metal-only fix rewrites a bit by moving the bit's net from one tie's output to its
neighbour's, on M1 and M2. The field's encoding is in the interface notes, section "ID register".

Where fixes land
~~~~~~~~~~~~~~~~

A fix after tape-out lands where the logic it changes stands, so every region of the floorplan keeps spares
of its own:

- each lane-end fence, on its recovered clock, beside the lane ports on the south edge;
- the deskew and bonding fence at the centre of the logic band;
- the east lane end above lane 1's fence, and the fence itself, which hold the bus interface on hclk, the
  registers and the AHB ports on the east edge;
- the west lane end above lane 0's fence;
- the logic band west and east of the deskew fence, with the link layers and the registers behind the
  north ports;
- the SRAM row: the room west of the receive pair and the channels with the SRAM wrapper registers.

A spare gate adds its delay and the wire to the group and back. The groups stand on a grid of tiles at most
33 um wide and 36 um tall in each region, one group at the centre of each tile, so no point of a region
lies more than 34.5 um (x plus y) from a group. The logic band is 34.6 um tall, so one row of groups at its
mid-height serves it, and the 36 um tiles give the SRAM row two rows. Across the die this gives:

====================================  ======  ===========================
Region                                Groups  Tiles
====================================  ======  ===========================
lane 0 fence                          1       30.0 x 23.2 um
lane 1 fence                          2       2 x 1 over 45.0 x 31.3 um
west lane end above its fence         2       1 x 2
east lane end above its fence         4       2 x 2
deskew fence                          2       2 x 1
logic band west of the deskew fence   3       3 x 1
logic band east of the deskew fence   3       3 x 1
SRAM row, west of the receive pair    6       3 x 2
SRAM row, three channels              6       1 x 2 each
total                                 29
====================================  ======  ===========================

Each group holds what a fix of a few gates and two or three flops needs, in any clock domain:

=============================  =====  ====================================================
Cells                          Count  Serve as
=============================  =====  ====================================================
NAND2x1, NOR2x1                2, 2   any two-input function with the inverters
NAND3x1, NOR3x1                1, 1   wider decodes
INVx2                          2      inversions
AOI21x1, OAI21x1               1, 1   and-or terms
AOI22x1, OAI22x1               1, 1   and-or terms, a multiplexer with an inverter
AO22x1                         1      a multiplexer with an inverted select
XOR2x1                         1      parity and compare
BUFx2                          2      a driver for a longer new net
SDFHx1                         3      registers, with their scan pins for a later chain
TIEHIx1, TIELOx1               1, 1   constants for a new input
TIELOx1                        1      holds every input of the group low
=============================  =====  ====================================================

That is 29 groups of 22 cells and the 16 ties beside the revision field, 654 cells, 1.75% of the 37,310
synthesized cells. Their area counts in the placed density of each region, and the fences are sized for
their groups.

Spares
~~~~~~

Spares are named ``spare_REGION_N_KIND_M``, with the group's tie ``spare_REGION_N_tie``. Every input of a
spare is on its group's tie and no spare output is connected, so a spare drives nothing and draws only
leakage. The gates and ties are held from their creation, so that sizing and repair leave them alone, and
they lie on no timed path.

A spare flop's clock pin is on the group's tie, not on a clock leaf. It is then no sink of the tree,
adds no clock power or skew, and is left out of the scan chains, whose stitching and order start from the
scan ports. The timer lists exactly these clock pins as unclocked, and the flow's early check expects that.
A fix joins the pin to an ungated leaf net of its domain near the flop, as a rule the leaf of the register
whose output the flop takes. The flops stay free until the tree is built and are held from then on, since a
held flop stops the tree builder. SDFHx1 has no reset pin. Every register of the design outside the reset
synchronizers is reset synchronously, so a spare flop that needs a reset takes it through a spare gate on D
from its domain's synchronized reset.

The floorplan and scan check holds the placed spares to this plan: the groups per region, each group's mix,
the ties, every register within 34.5 um of a group (before legalization, registers that stand over a
macro are left out), and a tie of the other value beside each revision tie.

A spare is used once any of its pins connects to a net other than its group's tie, and free while every
input stays on the tie and its output drives nothing. The check lists the used and free spares of each
region and of the revision pairs, and holds the free ones to the plan's mix less the used ones. A
metal-only fix gives the check its list of used spares, and every used spare must be in that list and
every spare in the list used. Without a list no spare may be used.

Layout changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lane-end fences are sized at 48% instead of 50%, spares counted. The tree, repair and hold buffers
  add about 6% to a fence's cells. Sized at 50% the fences ended at 53.0 and 53.5% placed density, and at
  49% lane 0's ended at 53.1%.
- A lane-end clock tap passes its target, 25 ps ahead of the latest tap, by at most 5 ps instead of 15
  (9 ps over gave 280.3 ps of lane-end insertion at SS, against the 280 ps planned). A lane tap that the
  40 ps pad steps leave more than 10 ps under its target gets a smaller tap buffer, since a tap 48 ps
  under the latest put its tx registers 41.4 ps early of the port registers' mean.
- The top three rows of each SRAM channel stay empty. They end at the macros' halos and their rails reach
  the grid only at their ends, and clock leaf buffers there read 3.5% of VSS drop.
- Setup repair aims at +20 ps, the setup goal. Without a margin the first layout read +20.9 ps at sign-off.
- The buffers of the scan-enable tree and of the reset ports are held once placed, since setup repair
  removed two thirds of the first and hresetn's buffer.
- The hold ECO times each corner in a session of its own on the constraints and parasitics of sign-off's
  slack check (runs/hold-eco-timer.rst), and aims at +6 ps: the goal's 3 ps, and 3 ps for the new
  buffers' wires, which it times on estimates, and for sign-off's new pick of the stream inputs' reference
  pin on the changed layout (tl_tx_data inputs repaired to 4.1 ps read 2.1 ps).

Metal-only trial
~~~~~~~~~~~~~~~~

Before the release we show that the base takes a metal-only change. The trial copies the routed database,
writes the revision field to 0x1301, and passes the next state of ``u_csr.ack_error`` through a spare NAND2
and a spare inverter of the nearest group in lane 1's fence, the NAND2's other input on the group's spare
TIEHI. The change is an AND with an enable held on, so the function stays that of the RTL with the new
revision. Only the touched nets are routed, and sign-off's frozen check compares the result with the
routed database, keeping base layers, pins and outline.

The trial also clocks two spare flops, one in lane 1's fence on rx_clk1 and one in the logic band west of
the deskew fence on core_clk, each with D on the QN of a register of its domain. A flop takes that
register's leaf rather than the leaf nearest to it, since the nearest can be a gated clock. In lane 1's
fence the nearest rx_clk1 leaf, 0.8 um from the flop, clocks an elastic-buffer entry, and the register's
leaf lies 5.4 um away. The band flop stands 0.65 um from its register's leaf. On release 1.3's layout
(record "Metal-only trial on release 1.3's base layers", section "Spare flops on clock leaves") each leaf
gained 0.45 fF of pin capacitance at SS, its insertion rose by at most 1.8 ps, and the skew of both clocks
did not change. The flops kept at least +30.7 ps of hold at FF, since each shares a leaf with the register
that feeds it. A joined leaf is routed again as a whole and can lose its upper-layer wire (lane 1's leaf
left M7), so a fix is timed on the extracted layout.

A spare flop that holds function keeps SE and SI on its group's tie. It captures D in shift as in functional
mode, so it is never shifted and stays off the scan chains, whose order, length and ports do not change. Its
stuck-at faults are therefore not covered by scan, and the logic behind its output loses coverage too, since
a full-scan test can neither load nor observe the flop. A fix that needs that coverage must stitch the flop
into a chain, which changes the chain and its patterns.

Speed grades
------------

Release 1.4 is a new layout of release 1.3.1's function (counter 9 counts only DLLPs whose CRC fails) with
the ID 0x5D111400. It is sold in two speed grades, a standard grade at 1.25 GHz under the specification's
limits and a fast grade at 1.375 GHz for PHYs whose lanes run at 44 Gb/s. Both are one netlist, one layout
and one GDS, tested at one clock or the other. The layout is closed at the fast grade and signed off at
both. The outline, the pin positions and the SRAM row are release 1.3's, so the abstract does not change,
and the spare groups and revision ties keep the mix and reach planned under "Spare cells and the revision
field".

The clocks of both grades are under "Clocks and resets", the fast grade's budgets under "Budgets at the fast
grade" and its figures under "Sizes and margins". The constraints take the grade from the variable
SPEED_GRADE, and each grade has its own sign-off configuration on the same layout.

Testbench at both grades
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the testbench at the first clock's period, which is core_clk's. The bench takes the core period
from that and derives each recovered clock from it at +300 ppm and -300 ppm. It counts lane skew in words of
the core period. The acknowledge round trip of 800 ns and the credit loop stay in nanoseconds, since they are
the host's figures. At 0.8 ns every run gives release 1.3.1's results and figures. The bench prints the mean
spacing of 256-byte TLPs beside the median, and it is locked for the speed work only once it runs both grades
(Design review, case 58).

Closing the fast grade
~~~~~~~~~~~~~~~~~~~~~~

We close the fast grade in this order:

#. clock insertion at the lane ends and the arrival of the port registers,
#. placement of the port registers,
#. sizing, with SLVT cells on the paths that need them,
#. RTL, only where a report shows that a path can't close by placement and sizing.

An RTL change keeps every cycle figure that the testbench measures.

Goals
~~~~~

The goals of release 1.4 follow from release 1.3's figures of 75.0 mW (an estimate) and 9,580.3 um2, in the
record "Spares and revision field, release 1.3". The faster closure costs leakage and larger cells.

=====================================  ==============  ==========
Goal                                   Standard grade  Fast grade
=====================================  ==============  ==========
setup slack at sign-off, at least      +20 ps          +10 ps
hold slack at sign-off, at least       +3 ps           +3 ps
power on the workload at TT, at most   76.5 mW         84.5 mW
cell area, at most                     9,900 um2       9,900 um2
hold buffers, at most                  1,000           1,000
SLVT share of cells, at most           25%             25%
=====================================  ==============  ==========

The power figures are estimates on the SRAM model. The area is one goal, since both grades are one layout,
about 3% over release 1.3 for sizing and SLVT. A setup slack of 10 ps at 727 ps leaves room for a later
metal fix, as 20 ps does at 800 ps.

Dynamic power scales with the clock and leakage does not. A layout that draws P at the standard grade, with
leakage L, draws 1.1 x (P - L) + L = 1.1 P - 0.1 L at the fast grade. At the standard grade's goal of 76.5 mW
the fast grade therefore draws at most 1.1 x 76.5 = 84.2 mW at any leakage, under its goal of 84.5 mW, and
the two goals can't contradict each other (Design review, case 61).

Deep-buffer derivative
----------------------

A dock that sits behind another dock in a USB4 chain sees the host's ACKs and UpdateFCs up to 1.6 us after
its TLPs, twice release 1.4's 800 ns. Release 1.4's 8 KB replay buffer then stalls the transmitter, and its
4 KB receive buffer halves the receive rate again. The derivative doubles every buffer that covers the
acknowledge round trip or the credit loop, at the standard grade, and keeps everything else: the function,
clocks, modes, ports and their sides, port budgets, the deskew depth of 32 and every target.

It is built from the same sources. The top-level parameter ``DEEP_BUFFERS`` selects it. Its default of 0
comes from the define ``SILISTRA_DLL_DEEP_BUFFERS``, which only the derivative's design file sets, and
elaborates the base. Its sign-off configuration is silistra_dll_deep, on the derivative's own locked limits.

=====================================================  ============================  ============================
Item                                                   Base                          Derivative
=====================================================  ============================  ============================
acknowledge round trip and credit loop covered         800 ns (1,000 cycles)         1,600 ns (2,000 cycles)
replay buffer                                          1,024 x 64, 4 macros,         2,048 x 64, 8 macros,
                                                       bank by address bits 9:8      bank by address bits 10:8
replay index                                           128 entries                   256 entries
receive buffer                                         256 x 128, one pair           512 x 128, two pairs, pair
                                                                                     by entry address bit 8
credits, header and data: P, NP, Cpl                   12/192, 4/4, 4/40             24/384, 8/8, 8/80
REPLAY_TIMEOUT at reset                                2,048 cycles                  4,096 cycles
ID                                                     0x5D111500                    0x5D121500
SRAMs                                                  6                             12
=====================================================  ============================  ============================

Replay buffer and index at 1.6 us
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TLP keeps its space from its acceptance to the ACK that purges it, the round trip plus about 20 cycles of
our own at zero skew (under "Replay buffer and index"). At 1.6 us that is 2,020 cycles. The buffer accepts a
TLP only while it has room for a maximum TLP of 34 words, so 2,048 words hold at most 60 stored 256-byte
writes (2,040 words) and the 61st waits. At one TLP every 36 cycles, 60 TLPs span 2,160 cycles, so 256-byte
writes leave every 36 cycles up to a round trip of 2,140 cycles, 1.71 us. Release 1.4's 1,024 words hold
30 such TLPs, so at 1.6 us it sends bursts of 30 TLPs 36 cycles apart and then waits 2,020 - 29 x 36 = 976
cycles. Its median spacing still reads 36, and its mean is 2,020 / 30 = 67 cycles. The testbench therefore
bounds the mean as well as the median.

A 64-byte write takes 10 words in the buffer and 11.5 words on the link. At full rate 2,020 / 11.5 = 176 of
them are held at once, in 1,757 words and 176 index entries, which the derivative's 2,048 words and 256
entries cover, so their mean spacing stays 11.5 cycles. Release 1.4 holds (1,024 - 34) / 10 + 1 = 100 of them
in its buffer, which binds before its 128 index entries, and sends them 2,020 / 100 = 20 cycles apart on
average. The 256-entry index keeps the link full at 1.6 us for TLPs of 8 words or more on the link, as the
128-entry index does at 800 ns, and holds shorter ones to 256 per round trip.

The index entry widens from 16 to 17 bits, since a start address in 2,048 words takes 11 bits beside the
6-bit word count.

Counts that span a buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Every count, pointer and room figure that spans the replay buffer, the index or the receive buffer takes its
width from that size, not from release 1.4's (Design review, case 64). With 256 TLPs held and one ACK that
names the newest, the held count and the purge count reach 256 and the ACK distance spans 256 sequence
numbers, so each needs 9 bits where release 1.4's 128 fit in 8. Release 1.4's widths would wrap 255 + 1 to
0: the replay timer would stop, a NAK would find nothing held and replay nothing, and the ACK would purge
nothing. The intake gate closes at the index size. The receive buffer's entry pointers take 9 bits and its
room count 10 bits, since 512 free entries from reset would wrap a 9-bit count to 0 and refuse every TLP.

Receive buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer is 512 entries of 128 bits in two pairs of fakeram_256x64, the pair chosen by entry
address bit 8. It keeps release 1.4's pair write and pair read in alternate cycles, so each macro still does
at most one access per cycle. A header credit and a data credit each take one entry, so the advertised
credits fill it exactly: 24 + 8 + 8 = 40 headers and 384 + 8 + 80 = 472 data credits, 512 entries.

The posted credits cover 24 TLPs of 256 bytes in flight. Full rate needs a credit loop of at most
24 x 36 = 864 cycles, 691.2 ns. Over a 1.6 us loop 24 TLPs arrive per loop, which is 24 x 2,048 bits /
1.6 us = 30.7 Gb/s of TLP payload, release 1.4's figure at 800 ns. Release 1.4 receives 12 TLPs per 1.6 us
loop, 15.4 Gb/s.

Replay timer and ID
~~~~~~~~~~~~~~~~~~~

The replay timer keeps release 1.4's ratio to the round trip, 2,048 cycles to 1,000, so ``REPLAY_TIMEOUT``
resets to 4,096 cycles (3.28 us). The register stays 16 bits, and the timer's counter must hold 4,096 and
reach any value the register holds. The acknowledge latency, ACK coalescing and ``ACKNAK_LATENCY`` stay as
they are. The ID is 0x5D121500: block number 0x5D12, since software must tell the derivative from the block,
and revision 0x1500, an all-layer release. The revision still comes from tie cells that a metal-only fix can
rewrite.

Memories and pipeline
~~~~~~~~~~~~~~~~~~~~~

The eight replay banks stand behind the same sram_256x64 wrapper. The replay pairs span about 175 um of the
SRAM row, twice release 1.4's, so tx_dll stands over their middle and its farthest bank is about 90 um away.
A replay sends one word per cycle. The read keeps release 1.4's latency of three cycles from request to the
word leaving the wrapper, with the bank multiplexer in the cycle after it, and reads are still requested
while fewer than four reads and output-queue entries are outstanding. The wrapper's read-data registers
stand beside each macro, so the long wire is on the data side, which had about 280 ps to spare in the first
synthesis's estimate, while the bank select stays inside tx_dll. The replay banks are
``u_tx_dll.g_bank[0..7].u_sram``. The receive buffer's first pair keeps release 1.4's names
(``u_rx_buffer.u_mem_low`` and ``u_mem_high``), and the second pair is ``u_rx_buffer.g_pair[1].u_mem_low``
and ``u_mem_high``.

The protocol models are not run again for the derivative. No ordering or replay rule changes, only sizes,
and the models check the rules at the smallest sizes at which requests collide.

Rates at 1.6 us
~~~~~~~~~~~~~~~

The testbench takes the round trip and the credit loop from a plusarg in nanoseconds, and the derivative's
sizes, ID, credits and timer from its configuration. With every ACK and UpdateFC 1.6 us after its TLP, the
rates run prints these figures, against the derivative's locked goals:

==============================  ======================================  ============  =============
Figure                          Meaning                                 Derivation    Goal
==============================  ======================================  ============  =============
tx_tlp_1600ns_cycles            median spacing of 256-byte writes       36            at most 36
tx_tlp_mean_1600ns_cycles       mean spacing of 256-byte writes         36            at most 36.5
tx64_tlp_mean_1600ns_cycles     mean spacing of 64-byte writes          11.5          at most 12
rx_rate_1600ns_gbps             payload rate over whole 1.6 us loops    30.7          at least 30
==============================  ======================================  ============  =============

Release 1.4's configuration at 1.6 us would read 36, about 67, about 20 and 15.4.

Outline
~~~~~~~

Before the first synthesis the outline was estimated from release 1.4's 8,612 um2 of synthesized cells,
about 1,550 um2 more for the 256-entry index, the six new SRAM wrappers (about 830 flops) and the wider
addresses, and 12 x 16.72 x 42.0 = 8,427 um2 of SRAM. At 52% utilization that is a core of about 35,700 um2,
or about 378 x 95 um at 4:1, with about 44,000 synthesized cells.

The derivative's synthesis at the slow corner and the standard grade replaces these estimates:

==============================================  ============  ===========  =============
Figure                                          Estimate      Release 1.4  Derivative
==============================================  ============  ===========  =============
synthesized cells, SRAMs included               44,000        37,441       42,895
registers                                       about 19,800  16,668       19,826
clock gates                                                   440          574
cell area, every plain flop counted as SDFHx1   10,160 um2    8,424 um2    9,871 um2
==============================================  ============  ===========  =============

Release 1.4's column is its synthesis at the fast grade, at which its layout is built, so its cell area
differs from the 8,612 um2 that release 1.3's synthesis gave. The derivative adds 3,158 registers, as the
plan counted, and 1,447 um2, about 100 um2 under the estimate. With the SRAMs that is (9,871 + 8,427) / 0.52
= 35,188 um2 of core. At 4:1 in whole rows of 0.27 um and sites of 0.054 um, with release 1.4's margin of
2.16 um, the core is 375.84 x 93.96 um (35,314 um2, 51.8%) and the die 380.16 x 98.28 um (37,362 um2).
flow/config_deep.mk holds the outline.

Floorplan
~~~~~~~~~

The floorplan keeps release 1.4's order. Lane 0's end stands at the west and lane 1's, with ahb_slave and
csr, at the east, each with its recovered-clock tree in its fence. Twelve macros in back-to-back pairs with
their channels take about 270 um of the SRAM row. The replay pairs alone need about 175 um and lane 1's end
45 um, so the row can't be centred on the split between the receive and transmit sides, as release 1.4's is
(Design review, case 62). It runs east from lane 0's end: the two receive pairs under rx_dll, then the four
replay pairs under tx_dll, ending about 30 um short of lane 1's end. The split between the receive and
transmit sides then sits about 60 um west of the die centre, while the deskew and bonding fence stays at the
centre of the logic band. tx_dll stands over the middle of the replay pairs. The pins keep release 1.4's
order and sides, with the lane groups inside the lane ends. The floorplan scripts find the macros and the
outline by query and choose the row's start from them: the centre split where the replay pairs fit east of
the centre, as in release 1.4, and otherwise the row from lane 0's end.

The half-length paths (elastic buffer output to deskew, tx_stripe to the lane output registers) grow from
about 157 to about 188 um, still a register at each end with buffered wire between.

Clock tree
~~~~~~~~~~

core_clk's trunk reaches both lane ends and all twelve SRAM clock pins, about 30 um further each way than
in release 1.4. At SS we plan at most 300 ps of insertion at the lane ends, since the tx outputs need
456 ps >= 1.05 x (300 + 62 + 43 + wire), at most 330 ps at any sink, against the 350 ps cap, and at most
80 ps of skew over every sink, the twelve SRAM clock pins included. The recovered-clock trees stay inside
their lane ends and keep release 1.4's depth.

Power and IR drop
~~~~~~~~~~~~~~~~~

Each new SRAM adds the 5 mW that sign-off charges for it and about 3.4 mW at its clock pin in the model, and
the index about 5 mW, so the derivative draws about 75.6 + 6 x 8.4 + 5 = 131 mW on the workload at TT
(estimate), with 60 mW of it charged to the SRAMs (Design review, case 65). Release 1.4's grid carried
75.6 mW over 318.6 x 82.9 um at 1.84% of drop. The drop of a mesh fed from its top pins follows the current
per area, which rises from 75.6 mW / 26,400 um2 to about 130 mW / 37,800 um2, 1.2 times, so the same straps
and the top mesh at release 1.4's stripe pitch give about 2.2% (estimate), under the 3% limit. The straps
therefore keep release 1.4's widths and pitches, sized for about 130 mW, and the mesh keeps its pitch over
the longer die.

Scan
~~~~

Scan keeps 16 chains on the same ports. The index adds 256 x 17 - 128 x 16 = 2,304 flops and the six new
SRAM wrappers about 830, all on core_clk, so the 13 core chains grow from 1,173 to about 1,415 flops. The
derivative's window is 1,350 to 1,500 flops a chain (Design review, case 66), and the floorplan check takes
its window from the configuration that it checks.

Goals
~~~~~

The derivative's configuration sets its goals from its first layout (record "Deep 01: the deep-buffer derivative's first
pass"): power at most 133 mW, 2% over the first layout's 130.35 mW (an estimate), cell area at most
11,780 um2, 3% over its 11,434 um2 (both from the layout's first build, before the replay buffer's guard for
an exactly full buffer, which gave 130.76 mW and 11,448 um2), setup slack of at least +20 ps and hold slack of at least +3 ps. SLVT
cells stay at most 25%. The hold-buffer limit rises from 1,000 to 1,300, because every fakeram input needs
about 50 ps of hold at every corner and the scan links span a longer die. The first layout has 1,061 hold
buffers, 488 of them at the twelve SRAMs' inputs and 226 on scan links, where release 1.4 has 284 at six
SRAMs and 101 on scan links (scripts/hold_groups.py), so the derivative adds about 300 to release 1.4's
limit.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit e6d73e9, after its first full pass: the sign-off run of its layout
on that RTL gave SIGNOFF PASS (run deep-01). The outline is fixed from the first synthesis's 9,871 um2 of
cells, every plain flop counted as SDFHx1, and 8,427 um2 of SRAM at 52% utilization, at 4:1:

==============  ========================  =============
Item            Size                      Area
==============  ========================  =============
die             380.16 x 98.28 um         37,362 um2
core            375.84 x 93.96 um         35,314 um2
==============  ========================  =============

The die area joins the derivative's limits as a goal on die_area_um2 before its closure. From here on an
RTL change needs a reason from a report, a review or a failing test, and the same review as the plan, and
release 1.4's default must still synthesize to its netlist byte for byte.

ECO 3: replay buffer exactly full (release 1.4.1)
-------------------------------------------------

Every release from 1.0 to 1.4 takes a new TLP while the replay buffer's fill, the difference of two 10-bit
word pointers without a wrap bit, is at most 990 words. When TLPs of mixed sizes leave exactly 34 words
free, a maximum TLP fills the buffer, the fill reads 0, and the next TLP overwrites the oldest held TLP
(interface notes, section "Transmit", erratum). Release 1.4's masks carry the fault, so release 1.4.1 fixes
it in metal on release 1.4's routed layout, with the spares and the revision field of release 1.3.

Logic
~~~~~

The RTL takes the derivative's guard: no new TLP while the fill reads 0 and a TLP is held. In release 1.4's
netlist the intake register ``u_tx_dll.in_ready_q`` takes an AO32, A1.A2.A3 + B1.B2. A3 is the room test
(``_57905_``), at the end of the subtractor's carry chain, and A2 is an AND5 of early terms (no replay, no
tag pending, index not full) that only the first product reads. The guard joins A2 through a spare AO22
whose B inputs stay on its group's tie, so the room test keeps its gates, and the outcome is the RTL's:

- With fill bits 0 to 5 clear no borrow reaches bit 6, so the fill is 0 exactly when bits 0 to 5 are clear
  and both pointers agree in bits 6 to 9. Bits 0 to 5 are read at the subtractor's sum outputs. Bits 6 to
  9 are compared at the pointer registers by four spare XOR2s, since the last sums come late and an FAx1's
  sum output slows by about 100 ps under a wire to a spare group.
- The held count's zero test (``_27249_``, the AND of its inverted outputs) already exists.
- The latest inputs, sum bit 5, the test of bits 0 to 4 and the held and pointer test, meet in the NAND3
  before the AO22.

The guard costs no usable word and no cycle of intake: the buffer still fills to 1,024 words, and the first
TLP after an ACK frees room is taken as in release 1.4.

Spares
~~~~~~

Twelve spares of five groups, and the revision tie of bit 0:

============================  =======  =======================================  ==========================
Spare                         Kind     Group and region                         Serves as
============================  =======  =======================================  ==========================
``spare_eastend_1_ao22_1``    AO22x1   east lane end 1, above lane 1's fence    early terms AND guard
``spare_eastend_1_nand3_1``   NAND3x1  east lane end 1                          not exactly full
``spare_eastend_1_nor3_1``    NOR3x1   east lane end 1                          fill bits 0 to 4 clear
``spare_sramrow_12_nand3_1``  NAND3x1  SRAM row 12, beside tx_dll's subtractor  fill bit 0, 1 or 3 set
``spare_eastend_1_nor2_2``    NOR2x1   east lane end 1                          held, pointers equal
``spare_eastend_1_nand2_1``   NAND2x1  east lane end 1                          pointer bits 6 to 9 differ
``spare_eastend_1_nor2_1``    NOR2x1   east lane end 1                          pointer bits 6, 7 equal
``spare_eastend_2_nor2_2``    NOR2x1   east lane end 2                          pointer bits 8, 9 equal
``spare_sramrow_12_xor2_1``   XOR2x1   SRAM row 12                              pointer bit 6 differs
``spare_eastend_1_xor2_1``    XOR2x1   east lane end 1                          pointer bit 7 differs
``spare_bandeast_3_xor2_1``   XOR2x1   logic band east of the deskew fence, 3   pointer bit 8 differs
``spare_eastend_3_xor2_1``    XOR2x1   east lane end 3                          pointer bit 9 differs
``spare_revision_0``          TIEHIx1  revision tie pair of bit 0               revision bit 0
============================  =======  =======================================  ==========================

The last gate is the spare nearest the AO32 (16.3 um), each gate before it the one nearest the gate that
it feeds, and the NAND3 of sum bits 0, 1 and 3 the one nearest the AO32, since those sums can't take a long
wire. Each XOR2 is the nearest free one, one to a group, 16.0 to 34.8 um from the AO32. The floorplan check
holds the layout to the list of used spares. Revision bit 0 moves from its TIELO to the spare TIEHI beside
it, so the field reads 0x1401 and the ID 0x5D111401. No other revision bit moves.

Timing
~~~~~~

The room path, through the AO32's A3, and the early terms' path, through its A2 and now through the guard,
on each layout's sign-off extraction and functional constraints at each grade (``make eco-paths``, ps,
release 1.4 then release 1.4.1):

=====================  ===============  ===============  ===============  ===============
Input of the AO32      Standard, SS     Fast, SS         Hold, SS         Hold, FF
=====================  ===============  ===============  ===============  ===============
A3, room               191.9 -> 187.7   119.1 -> 115.0   125.6 -> 149.5   56.1 -> 66.8
A2, early terms        429.9 -> 121.8   357.1 -> 49.1    122.5 -> 190.1   51.7 -> 84.0
=====================  ===============  ===============  ===============  ===============

The guard's worst path runs from the write pointer's bit 1 through the subtractor's carry to fill bit 3's
sum (135 ps under the wire to its spare) and four spares (NAND3, NOR3, NAND3, AO22) into the AO32. It takes
about 300 ps of the early terms' slack and keeps +49.1 ps at the fast grade's SS against the grade's +10 ps
goal. The room path loses 4 ps to the sums' new loads. Neither is the worst path of its grade: the layout
keeps release 1.4's +101.0 ps (standard) and +28.3 ps (fast) of setup and +5.6 ps of hold at FF, and no
hold buffer is added.
