Mutants 01: survivors and the tests they gave
==============================================

The first mutation run on the complete bench caught 24 of 30 mutants over all modules (26 needed) and 15 of
20 in control logic. Each survivor was worked back to a behaviour at the ports, and the bench gained a
directed check for each one that the ports can show: an UpdateFC before its type's InitFC and repeated
InitFCs, an ACK 1,100 to 1,900 ahead of the newest TLP while eight are held, a short AckNak latency under
continuous transmit traffic, DLLP types that are neither ACK, NAK nor FC, a TLP cut by a marker and
replayed with its header in the high dword, a short TLP that finds the buffer full behind a good one, and
the router FIFO filled to its last dword with rtr_ready low. Each new check was seen to fail on its mutant,
made by hand in a copy of the RTL. The recorded sign-off run then caught 27 of 30 (90%) and 19 of 20 (95%).

The survivors left, with the reasoning that no port check can separate them from the design:

- The core-in-reset flag into the bus interface held at 1. The bus side's handshake reset, from hresetn
  and core_rst_n through its own reset synchronizer, falls no later and rises no earlier than the flag,
  so it refuses every access that the flag would. The guard is kept because the specification asks for it.
- Bonding allowed to align while a lane is in reset. The lane's deskew buffer is flushed on the first edge
  after its in-reset flag, so the mutant acts only when the flag arrives in the cycle both heads are
  markers, and then behaves as the design does when the flag comes one cycle later. That cycle depends on
  synchronizer phase, which the specification leaves open.
- One bit of the header check of a continuation frame with last clear. Such a frame needs a TLP of more
  than 128 dwords on the link, and the block's largest is 70.
- A TLP start while a TLP is open, without an abort, in rx_dll. rx_frame always ends an open TLP with its
  end or an abort before the next start, so this input never reaches rx_dll. No hand mutant was built.

Known gaps of the bench, found while writing it and not covered by any run at the time of this record: an
error counter saturating at 0xFFFF, an UpdateFC arriving in exactly the cycle of a credit check, the
stability of a waiting rtr_* beat (the interface notes did not state it), and the ACK-latency check under
load, which has about 14 cycles of margin to its bound.

Later checks close the first three:

- The ahb run sends 65,535 symbol errors on lane 0 and 65,835 on lane 1 without a read between, reads
  0xFFFF from both counters and then 0. This adds about 52 us of simulated time to that run.
- The framing run sends 60 UpdateFCs, each granting one more posted header, while short posted TLPs pass
  the credit gate, and expects exactly the 100 TLPs that the credits allow. On the RTL six of them arrive in
  the cycle of a first beat's credit check, as counted by a probe inside the block, which the bench itself
  can't have since it works at the ports.
- Every run checks that a waiting rtr_* beat stays unchanged until it is taken, the rule that the interface
  notes now state.

Each of these failed on a hand mutant in a copy of the RTL: a counter that wraps to 0 after 0xFFFF, a
credit gate that consumes in the cycle an UpdateFC is added and loses either the consume (too many TLPs)
or the UpdateFC (too few), and a router output register that reloads its data while the beat waits. The
ACK-latency margin under load is still open.
