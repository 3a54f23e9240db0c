Solwezi-HPM interface specification
===================================

Solwezi-HPM joins the eight PCIe host controllers of the NIC to its queue
manager (QM). Each host port has its own partition (``hpm_port``), which
classifies the host's request headers to one of the port's SR-IOV functions
and forwards them to the QM, and which stamps, checks and tracks the requests
that the device issues towards the host. The top (``hpm_top``) arbitrates the
eight partitions onto the QM output, returns QM traffic to the partitions and
runs the register ring. Payload never enters the block: every transfer is a
160-bit word, a 128-bit TLP header with a 32-bit sideband.

This document states what is seen at the ports and registers. Timing is in
cycles of ``core_clk`` unless a ring clock cycle is named.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - Core clock, 1.06 GHz (SDC period 943 ps). Every data port is on it.
   * - ``ring_clk``
     - Ring clock, 100 MHz, asynchronous to ``core_clk``. The ring ports are on it.
   * - ``core_rst_n``
     - Core reset, active low, asynchronous assertion at the pin, released
       inside on ``core_clk``.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous assertion at the pin, released
       inside on ``ring_clk``.
   * - ``test_mode``
     - Held at 1 in the ``scan`` mode, 0 in ``func``. Holds the internal
       resets inactive and opens every clock gate.
   * - ``scan_en``
     - Scan shift enable. 0 in ``func``.
   * - ``scan_in[71:0]``, ``scan_out[71:0]``
     - Scan chains. Chains 8p to 8p+7 run through ``u_port{p}``, chains 64 to
       70 hold the top's ``core_clk`` registers and chain 71 the top's
       ``ring_clk`` registers.

Ports
-----

Every data interface is valid/ready. A word moves on a rising edge of its
clock at which both ``valid`` and ``ready`` are 1. A sender that raises
``valid`` keeps it and the data unchanged until the word moves, except the QM
in a core reset ("Flow control"). Every output
of the block comes straight from a register, and no path runs from an input
to an output inside one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``host{h}_rx_valid``, ``host{h}_rx_ready``, ``host{h}_rx_data``
     - 1, 1, 160
     - in, out, in
     - core
     - Host h to the block: host requests (memory, configuration, messages)
       and completions for the device's reads. h runs from 0 to 7.
   * - ``host{h}_tx_valid``, ``host{h}_tx_ready``, ``host{h}_tx_data``
     - 1, 1, 160
     - out, in, out
     - core
     - Block to host h: device requests, MSI-X writes and completions for
       the host's reads.
   * - ``qm_out_valid``, ``qm_out_ready``, ``qm_out_data``
     - 1, 1, 160
     - out, in, out
     - core
     - Block to the QM: host traffic, the block's own headers and credit
       returns.
   * - ``qm_in_valid``, ``qm_in_ready``, ``qm_in_data``
     - 1, 1, 160
     - in, out, in
     - core
     - QM to the block: device requests, MSI-X and completions, each
       addressed to one port.
   * - ``ring_req_valid``, ``ring_req_ready``, ``ring_req_write``,
       ``ring_req_addr``, ``ring_req_wdata``
     - 1, 1, 1, 24, 32
     - in, out, in, in, in
     - ring
     - Register access request.
   * - ``ring_rsp_valid``, ``ring_rsp_ready``, ``ring_rsp_rdata``,
       ``ring_rsp_error``
     - 1, 1, 32, 1
     - out, in, out, out
     - ring
     - Register access response.

Word format
-----------

``data[127:0]`` holds the TLP header, with header doubleword k in bits
``[32k+31:32k]`` (DW0 in ``[31:0]``). Within a doubleword the fields sit at
the bit positions of the PCI Express Base Specification, bit 31 first. The
fields that the block reads or writes are:

.. list-table::
   :header-rows: 1

   * - Field
     - Position
   * - Fmt
     - DW0[31:29]. Bit 29 set is a 4DW header, bit 30 set carries payload.
   * - Type
     - DW0[28:24]
   * - Length (doublewords, 0 reads as 1024)
     - DW0[9:0]
   * - Requester ID, Tag (requests)
     - DW1[31:16], DW1[15:8]
   * - Completer ID, Completion Status, Byte Count (completions)
     - DW1[31:16], DW1[15:13], DW1[11:0]
   * - Requester ID, Tag (completions)
     - DW2[31:16], DW2[15:8]
   * - Address (3DW memory request)
     - DW2[31:2]
   * - Address (4DW memory request)
     - {DW2, DW3[31:2], 2'b00}
   * - Target routing ID (configuration, message routed by ID)
     - DW2[31:16]

``data[159:128]`` is the sideband. Its layout depends on the interface.

.. list-table:: QM sideband (``qm_out_data`` and ``qm_in_data``, bit numbers within ``[159:128]``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - kind
     - See the kind table below.
   * - 5:3
     - port
     - Host port of the word.
   * - 13:6
     - function
     - Function index ``{pf[1:0], n[5:0]}``.
   * - 15:14
     - BAR
     - For host memory requests: 0 and 1 are the PF's BARs, 2 and 3 its VF
       BARs 0 and 1.
   * - 18:16
     - status
     - See the status table below.
   * - 19
     - discard
     - The word's payload, which travels outside the block, must be dropped.
   * - 20, 23:21
     - FIFO credit valid, port
     - One QM input FIFO slot of that port is free again (``qm_out`` only).
   * - 24, 27:25
     - tag credit valid, port
     - One tracker entry of that port is free again, or a rejected read
       returns its credit (``qm_out`` only).
   * - 28
     - final
     - This header ends a device read (``qm_out`` only).
   * - 31:29
     - reserved
     - 0 on ``qm_out``, ignored on ``qm_in``.

On ``qm_out``, a sideband field that a word's description does not name is 0,
and so is every field of the partition's own headers that their description
does not name.

.. list-table:: Kinds
   :header-rows: 1

   * - Code
     - ``qm_out``
     - ``qm_in``
   * - 0
     - CREDIT: credit returns only, the header is 0
     - reserved
   * - 1
     - REQUEST: a host request
     - REQUEST: a device request (memory read or write)
   * - 2
     - COMPLETION: a host completion for a device read
     - COMPLETION: a completion for a host request
   * - 3
     - ERROR: a device request, MSI-X or read that the block ended
     - MSIX: an MSI-X write
   * - 4
     - FLR_DONE
     - reserved
   * - 5 to 7
     - not sent
     - reserved

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     -
   * - 1
     - UNMATCHED
     - No enabled function decodes the header, the function's table entry is
       not valid, or the kind or type is not one the block handles.
   * - 2
     - DISABLED
     - Memory enable, bus master enable or MSI-X enable is clear.
   * - 3
     - WINDOW
     - The request leaves the DMA window or reaches 2^44, or the MSI-X vector
       is beyond the function's count.
   * - 4
     - FENCED
     - The function is fenced by a function-level reset.
   * - 5
     - NO_ENTRY
     - A device read found no free tracker entry (the QM broke the tag
       credit rule).
   * - 6
     - TIMEOUT
     - The read's completion timed out.
   * - 7
     - FLR_DISCARD
     - The read was discarded by a function-level reset.

The host sideband carries one field. On ``host{h}_tx_data`` bit 159 is the
discard flag and bits 158:128 are 0. On ``host{h}_rx_data`` the sideband is
reserved and ignored.

Functions
---------

Each host port has four PFs with up to 63 VFs each, numbered as in the PCI-SIG
seminar "PCIe I/O Virtualization", sections "Endpoint Impact" and "SR-IOV 1.1:
Editorial/Terminology". The function index is ``{pf[1:0], n[5:0]}``: ``n = 0``
is PF ``pf`` and ``n = 1`` to ``NumVFs`` is VF ``pf,n``. With VF Enable clear
or NumVFs at 0 a PF decodes no VF, and a VF beyond NumVFs decodes nothing.

The routing ID of VF ``pf,n`` is ``PF RID + First VF Offset + (n-1) x VF
Stride`` (16-bit sum), with the stride 1, 2, 4 or 8. Each PF has two memory
BARs and two VF BARs. A PF BAR of size ``2^s`` decodes the addresses whose bits
63:s equal the base's. A VF BAR of per-VF size ``2^s`` decodes VF
``pf,n`` at ``base + (n-1) x 2^s``. The classifier needs the VF BAR base
aligned to ``2^(s+6)``, so that the VF number is address bits ``[s+5:s]`` plus
one, and firmware places the apertures so. BAR sizes run from ``2^12`` to
``2^47``.

Host to QM
----------

The host sends requests to the device's functions and completions for the
device's reads. Each accepted word leaves on ``qm_out`` in the order of
arrival, with the partition's own headers (below) placed between them.

Classification:

* Memory requests (Type 00000, any Fmt) are matched against the PF BARs and,
  with VF Enable set, the VF BAR apertures of the four PFs. A match gives the
  function, the BAR number and the offset from the BAR's or the VF's base.
* Configuration requests of type 0 (Type 00100) and messages routed by ID
  (Type 10010) are matched by the target routing ID against each PF's RID
  and, with VF Enable set, its VFs' routing IDs.
* Every BAR and routing ID of a PF and of its VFs matches only while that PF
  is enabled (PF_CTRL bit 0), whatever VF Enable holds.
* Completions (Type 01010) go to the tag tracker.
* Any other type goes to the QM with status UNMATCHED.

Where two BARs or routing IDs match, the lowest PF wins, then PF BAR 0, PF BAR
1, VF BAR 0 and VF BAR 1. Firmware must not program overlaps, so the order is
only defined to make the outcome repeatable.

A matched request then reads the function's D word (below). The QM receives
the request as kind REQUEST with the function, the BAR number and this
status, checked in this order: FENCED if the function is fenced, UNMATCHED if
the D word is not valid, DISABLED for a memory request with memory enable
clear, else OK. A request that matches no BAR or routing ID has status
UNMATCHED and function 0. One whose D word is not valid keeps its function
and BAR number. A
request with a status other than OK keeps its header as received, and carries
the discard flag if it has payload, so that the QM can answer it and drop its
payload.

With status OK the header is rewritten. DW2[31:16] holds the function's queue
set. A memory request is rewritten to the 4DW form (Fmt bit 29 set), with
DW2[15:0] the offset's bits 47:32 and DW3 its bits 31:0. Other fields stay as
received.

A host completion carries in its Tag the index of the tracker entry of the read
that it answers. It is delivered to the QM as kind COMPLETION with the QM's
own tag of that read in DW2[15:8], the read's function in the sideband, and
``final`` set on the last completion. A completion is the last when its
Completion Status is not 000 or its Byte Count is at most 4 x Length. A
Byte Count of 0 stands for 4096. A
completion is dropped, and the port's drop count rises, when its Tag is at or
above the entry count, its entry holds no outstanding read, or its requester
ID differs from the entry's routing ID. A completion for an entry in
quarantine is dropped, and ends the quarantine if it is the last. A dropped
completion without payload leaves the stream. One with payload (Fmt bit 30)
still goes to the QM in its place, as kind COMPLETION with its header as
received, function 0, status UNMATCHED, the discard flag set and ``final``
clear, so that the QM drops the payload that travels beside it and every
later payload of the port stays paired with its own header. Such a header
is never the final header of a read.

Lookup latency. A word that moves on ``host{h}_rx`` at edge t appears on
``qm_out`` after edge t+8 when nothing else competes for the QM output and
``qm_out_ready`` is 1. The bound is 10 cycles.

QM to host
----------

The QM addresses each word to a port by the sideband's port field. The port's
words leave on ``host{h}_tx`` in the order of arrival, less those that are
rejected without payload.

* REQUEST. The function's U word and window entry are read. The request is
  rejected with status FENCED, UNMATCHED (U word not valid, or not a memory
  read or write), DISABLED (bus master enable clear) or WINDOW, in that order.
  The window check passes when the first and the last byte address
  (``address + 4 x Length - 1``) lie below 2^44 and, with window enable set,
  their 4 KiB pages lie from the base page to the limit page, both included.
  An accepted request leaves with the function's routing ID in DW1[31:16]. An
  accepted memory read also takes a free tracker entry, and its Tag becomes
  the entry's index. With no free entry the read is rejected with NO_ENTRY.
* MSIX. The header is a 3DW memory write, DW2 holds the message address and
  DW3[9:0] the vector number n within the function. It is rejected with
  FENCED, UNMATCHED, DISABLED (MSI-X enable clear) or WINDOW (n at or above
  the vector count). Accepted, it leaves with the routing ID in DW1[31:16] and
  DW3 replaced by the remap entry at ``(vector base + n) mod 512``, which the
  host controller sends as the write's one data doubleword.
* COMPLETION. It leaves with DW1[31:16] (Completer ID) set to the routing ID
  of the function's U word. It is never rejected, whatever its U word, and
  the fence does not apply.
* Reserved kinds are rejected with UNMATCHED.

A rejected word returns to the QM as kind ERROR with the header as the QM sent
it, its function and status, and ``final`` set for a memory read. A rejected
request that carries payload also goes to the host, unchanged, with the
discard flag set, so that the host controller drops the header and the
payload that travels beside it. A rejected MSIX word does not go to the host:
its data doubleword is DW3, and no payload travels beside it.

Tag tracker
-----------

Each port holds ``TRACKER_ENTRIES`` device reads (parameter, 24 to 48, set to
24 in this design). The QM learns the count from the tag credits that it
receives after a reset. The host tag is the entry index, so 48 entries need the Extended Tag
Field Enable of every function. An entry is free, busy (a read outstanding) or
in quarantine. An accepted read takes the lowest-numbered free entry. An entry
that becomes free at an edge can be taken by a read from the next cycle on.

Every read that the block accepts ends with exactly one final header to the
QM: its last completion, a TIMEOUT error or an FLR_DISCARD error. The two error
headers carry, in a completion-shaped header, the entry's routing ID in
DW2[31:16] and the QM's tag in DW2[15:8]. The rest of the header, DW0
included, is 0. The sideband carries kind ERROR, the port, the entry's
function, the status and ``final``.

The block keeps a tick counter that fires every TICK cycles. A busy entry
times out on the TIMEOUT-th tick after its allocation, so a read times out
between (TIMEOUT-1) x TICK and TIMEOUT x TICK cycles after it was accepted.
An entry ended by a timeout or an FLR discard goes into quarantine, because
the host may still return its tag. The quarantine ends when the last
completion for the entry arrives or on the QUARANTINE-th tick. Every
completion for an entry in quarantine is dropped, and one that is not the
last leaves the quarantine as it is, because the rest of a split read may
still follow. Any last completion whose tag names an entry in quarantine
ends it, whatever its requester ID. After a core reset every entry starts in
quarantine, and the tracker counts no tick at all until firmware has written
both TICK and QUARANTINE, so no reset value has to cover the hosts'
completion latency. The quarantines then end on the QUARANTINE-th tick like
any other, or earlier by a last completion. A read that takes an entry freed
by a last completion before those writes cannot time out until they are
made. An entry ended by its last completion is free at once. A write
to TICK restarts the tick counter, and the ticks that the entries have already
counted stay. A write to TIMEOUT or QUARANTINE applies at once to every entry.
The ticks that an entry has counted since its allocation, or since its
quarantine began, are held against the new value, so a lower value can end
entries within a few cycles of the write. An entry counts at most 15 ticks.

The TIMEOUT header is made within 25 cycles of the tick that ends the read
when no other timeout, FLR discard or end of quarantine is waiting, and
within 25 more cycles for each one that is.
The tracker ends or frees one entry per cycle, and completions take that
slot first. A timeout, an FLR discard and an end of quarantine by its tick
wait for the slot alike. When one has waited 16 cycles, the tracker keeps
``host{h}_rx_ready`` low for one cycle to make room. Among those that wait
together, the lowest entry index goes first. An entry that has both timed
out and been covered by an FLR when the tracker takes it ends with
FLR_DISCARD.

A completion, a timeout and an FLR discard that meet on one entry in the same
cycle or in neighbouring cycles end the read once: whichever the tracker takes
first ends it, and the others find the entry no longer busy. A late completion
is then dropped. A completion that arrives after the quarantine has ended and
the entry has been given to a new read is taken for the new read if its
requester ID matches, so QUARANTINE x TICK must exceed the hosts' longest
completion latency. That latency counts the time that a read can wait for
``host{h}_tx_ready``, since an FLR discard can end a read that still waits
there. An entry's quarantine, and its tag credit, can begin and end before
its TIMEOUT or FLR_DISCARD header has left on ``qm_out``, so the tag credit
can reach the QM before the read's final header.

Function-level reset
--------------------

Firmware starts a function-level reset (FLR) by a ring write of a function
index to the FLR register. An index with ``n = 0`` resets PF ``pf`` with all
its VFs: it covers all 64 function indexes of the PF, whatever NumVFs holds,
and clears that PF's VF Enable. The fences are set at the write and
VF Enable clears one cycle later, so a host header of one of the PF's VFs
that meets the write can leave with status FENCED as well as UNMATCHED. An index with ``n >= 1`` resets that
VF alone. The engine then

#. sets the fence of each function that it covers,
#. lets every word that was in the partition at the FLR write, and every
   upstream word checked against the old fence, leave the pipelines,
#. ends each busy tracker entry of those functions with an FLR_DISCARD error,
#. sends FLR_DONE to the QM, with the function index in the sideband and
   DW0[0] set for a PF reset.

FLR_DONE reaches the QM after every header of the covered functions that the
host sent before the FLR write, and after the final header of each of their
reads that the QM sent before the FLR write. Requests that the QM sends for a fenced function, before or after
FLR_DONE, are rejected with FENCED. The fence stays set until firmware clears
it through the FENCE_CLEAR register. Firmware rewrites the function's table
entries before it clears the fence. The engine is busy, and FLR reads 1, from
the write until FLR_DONE enters the partition's own-header queue, which can
be before FLR_DONE leaves on ``qm_out``. A write to FLR while the engine is
busy is refused with ``ring_rsp_error`` and has no effect. FENCE_CLEAR is never
refused and reads as 0. An FLR of a function without outstanding reads takes
the same steps.

A host header that moves on ``host{h}_rx`` after the FLR write's response has
moved on ``ring_rsp`` is FENCED. One that moved before the write's request
moved on ``ring_req`` is checked against the old fence, and one in between can
meet either. A QM word is checked when it leaves the port's input FIFO, so one
that moved on ``qm_in`` before the request can still meet the new fence if it
waited there. The ordering of FLR_DONE stated above holds in every case.
FLR_DONE is ordered only against the QM side: a device request of a covered
function that passed the fence check before the FLR write can still wait for
``host{h}_tx_ready`` when FLR_DONE is sent, and then leaves on
``host{h}_tx`` after it.

FENCE_CLEAR takes effect at once, also while an FLR of the same function is
running. That FLR still ends with FLR_DONE, and its discard step ends every
read of the covered functions that is busy when the step runs, including
reads accepted after the clear. Such a read therefore ends with
FLR_DISCARD ahead of FLR_DONE, or, if it takes its entry as the step ends,
stays busy until its completion or timeout. Firmware therefore clears a
fence only after FLR_DONE.

The partition's own headers
---------------------------

ERROR, TIMEOUT, FLR_DISCARD and FLR_DONE headers are made inside a partition.
They wait in a queue of four that goes to the QM ahead of host traffic,
except that a TIMEOUT, FLR_DISCARD or FLR_DONE header leaves only after every
host word that the partition had already checked against the tracker when
the header was made. While such a header waits, host traffic goes on. This
keeps the final header of a read behind every completion of that read. A unit
that would overflow the queue stalls. While an own header takes the partition's
output, host traffic waits, so ``host{h}_rx_ready`` can fall for a cycle for
each own header.

Own headers leave in the order in which they were made, so an ERROR header
behind a TIMEOUT that waits for its host words waits as well. Headers made in
the same cycle enter the queue as ERROR first, then TIMEOUT or FLR_DISCARD,
then FLR_DONE.

Flow control
------------

``qm_in`` uses credits, so that no port can stall another. The QM holds, for
each port, one FIFO credit for each slot of the port's input FIFO (8 slots)
and one tag credit for each tracker entry. It spends a FIFO credit for every
word that it sends to the port, and a tag credit as well for every memory
read. A memory read that the block rejects with a status other than NO_ENTRY
returns its tag credit like a freed entry, so that rejections never use up
the QM's tag credits. The block returns each credit in the sideband of a ``qm_out`` word, at
most one of each kind in a word, and sends kind CREDIT words when it has
credits but nothing else to send. When several ports owe a credit of one kind,
the block takes them round robin, so a port's credit leaves within eight
words. A ``qm_in`` word sent to a port for which the QM holds no FIFO credit
breaks the rule, and what follows is not defined. A credit in a word that
moves at edge t may be spent by a ``qm_in`` word that moves at edge t+2 or
later. The QM may hold ``qm_out_ready`` at 0 only for a bounded time, never
waits on ``qm_in`` to raise it, and must reserve room for every completion of
the reads that it has issued.

``qm_in_ready`` is 1 except in a core reset. While it is 0 the QM sets its
credit counts for the block to zero, and it may withdraw ``qm_in_valid``. A
word that it keeps offering moves when the reset ends and spends one of the
FIFO credits returned after it. After the reset the block returns 8
FIFO credits for each port, and one tag credit for each entry as it leaves its
quarantine ("Tag tracker"). Except for an entry that a late last completion
frees, that is only after firmware has written the port's TICK and
QUARANTINE.

``host{h}_tx_ready`` may be 0 only for a bounded time, because the host
controller keeps its own queue for each class. With these rules the block
never deadlocks. ``host{h}_rx_ready`` falls only in a reset, for own headers,
for ring accesses to the port's downstream tables, for one cycle when a
timeout, FLR discard or end of quarantine has waited 16 cycles for the
tracker, and while the port's traffic towards the QM is held up by
``qm_out_ready`` or by the other ports' share of ``qm_out``.

At full rate each port accepts one word per cycle on ``host{h}_rx`` and
delivers one per cycle on ``host{h}_tx``, and the QM side carries one word per
cycle in each direction.

Ordering
--------

Each port's words stay in order in each direction. The block does not let
posted requests or completions pass a blocked non-posted request, and relies
on the host controller and the QM for that. Words of different ports are not
ordered. ERROR headers are not ordered against host traffic. A TIMEOUT or
FLR_DISCARD header follows every completion of its read that the QM
receives, and FLR_DONE is ordered as the FLR section states.

Register ring
-------------

A ring request moves on ``ring_req`` and is answered by exactly one word on
``ring_rsp``, which holds until ``ring_rsp_ready``. One access is outstanding
at a time: ``ring_req_ready`` stays 0 from a request until its response has
moved. Reads return ``ring_rsp_rdata``; writes return 0 there.
``ring_rsp_error`` is set for an address that decodes nothing, a broadcast
read, a write to a read-only register, a refused FLR write, and a request that
a core reset interrupted.

.. list-table:: Ring address
   :header-rows: 1

   * - Bits
     - Field
   * - 23
     - 1 for the top's registers, 0 for a partition
   * - 22
     - broadcast: a write reaches every partition
   * - 21:19
     - port
   * - 18:16
     - unit
   * - 15:0
     - byte offset, doubleword aligned (bits 1:0 are ignored)

An access to a partition's registers or tables takes effect before its
response is sent. A broadcast write runs in each partition as it passes. Its
response carries ``ring_rsp_error`` when any partition refused it, and the
partitions that took it keep its effect.

Table entries are 64 bits wide. A write to the low doubleword of an entry
(offset bit 2 clear) is held in the unit, and the write to the high
doubleword writes both halves. Reads return either half, from the table. The
held doubleword belongs to the unit, not to the entry. A high write to any
entry of the unit writes the doubleword last held with it, and after power-up
that doubleword is unknown. Firmware therefore writes the low doubleword first
each time. The remap table has 32-bit entries, and a write to one is complete
on its own.

A table entry changes in one step, at its high write. A host word that moves
on ``host{h}_rx`` after the response of that write has moved on ``ring_rsp``
reads the new D word, one that moved before the request moved on ``ring_req``
reads the old one, and one in between reads either, never a mix of the two.
A QM word reads its U word, window entry and remap entry when it leaves the
port's input FIFO, which can be long after it moved on ``qm_in``. It reads the
new entries if it moved after the response, and otherwise either.

A ring access to a table takes one cycle of the pipeline that uses the table.
The partition makes that gap itself, so the access completes whatever the
traffic. An access to the D words takes its cycle from the host side, and
``host{h}_rx_ready`` falls for one cycle. An access to the U words, the window
or the remap table holds the port's input FIFO for one cycle. A low-half write
touches no table and takes no cycle.

Each classifier register takes a write on its own, and the values derived from
several of them (a PF's first VF routing ID and the end of each VF aperture)
follow one cycle later. A host header that moves on ``host{h}_rx`` after the
write's response is classified with the new values, one that moved before the
request with the old ones, and one in between with any mix of old and new
register values. Firmware therefore changes a PF's routing IDs and BARs while
that PF is disabled (PF_CTRL bit 0 clear) or receives no host traffic.

.. list-table:: Partition registers (offsets within each unit)
   :header-rows: 1

   * - Unit
     - Offset
     - Register
     - Bits
     - Reset
   * - 0 classifier
     - 0x40 x pf + 0x00
     - PF_CTRL
     - [0] PF enable, [1] VF Enable, [13:8] NumVFs, [17:16] log2 VF
       Stride
     - 0
   * -
     - + 0x04
     - PF_RID
     - [15:0] PF routing ID, [31:16] First VF Offset
     - 0
   * -
     - + 0x08, 0x0C, 0x10
     - BAR0 base low, base high, size
     - base bits 31:12 and 63:32, size [5:0] = s
     - 0
   * -
     - + 0x14, 0x18, 0x1C
     - BAR1
     - as BAR0
     - 0
   * -
     - + 0x20, 0x24, 0x28
     - VF BAR0
     - as BAR0, s is the size of one VF's region
     - 0
   * -
     - + 0x2C, 0x30, 0x34
     - VF BAR1
     - as VF BAR0
     - 0
   * - 1 function table, D words
     - 8 x f
     - entry of function f
     - [0] valid, [1] memory enable, [31:16] queue set
     - kept
   * - 2 function table, U words
     - 8 x f
     - entry of function f
     - [0] valid, [1] bus master enable, [2] MSI-X enable, [3] window
       enable, [31:16] routing ID, [40:32] vector base, [57:48] vector
       count
     - kept
   * - 3 window table
     - 8 x f
     - entry of function f
     - [31:0] base page, [63:32] limit page (address bits 43:12)
     - kept
   * - 4 MSI-X remap
     - 4 x i
     - host vector i, 0 to 511
     - [31:0]
     - kept
   * - 5 FLR
     - 0x00
     - FLR
     - write [7:0] function; read [0] busy, from the write until FLR_DONE
       enters the own-header queue
     - 0
   * -
     - 0x04
     - FENCE_CLEAR
     - write [7:0] function (n = 0 clears all 64 function indexes of the
       PF, whatever NumVFs holds)
     - \-
   * -
     - 0x40 + 4 x k
     - FENCE k, read only
     - fence bits of functions 32k+31 to 32k
     - 0
   * - 6 tracker
     - 0x00
     - TICK
     - [15:0] cycles per tick, 0 reads as 1
     - 64
   * -
     - 0x04
     - TIMEOUT
     - [3:0] ticks, 0 reads as 1
     - 15
   * -
     - 0x08
     - QUARANTINE
     - [3:0] ticks, 0 reads as 1
     - 4
   * -
     - 0x0C
     - DROPPED
     - [15:0] dropped completions, saturating. A write clears it, and a
       drop in the same cycle is not counted.
     - 0
   * -
     - 0x10
     - BUSY, read only
     - [5:0] busy entries, [13:8] entries in quarantine
     - TRACKER_ENTRIES in [13:8]

Where a field reads 0 as 1, it keeps the 0 but acts as 1, and a read
returns 1.

The SRAM tables keep their contents through a reset, and every function is
unreachable after a reset until its PF is enabled again. Offsets that no row
names, and units 7, answer with ``ring_rsp_error``.

.. list-table:: Top registers (bit 23 set, bits 22:0 the offset, bits 1:0 are ignored)
   :header-rows: 1

   * - Offset
     - Register
     - Bits
   * - 0x000000
     - ID, read only
     - 0x48504D01

Resets
------

A core reset alone clears the partitions, the spine, the arbiter, the
completion return and the core side of the ring controller. Its pin is caught
by two stages with an asynchronous clear, so that a pulse however short takes
effect, and two plain stages register the result again, so that both edges
of the internal reset fall on ``core_clk`` edges and reach every register
as timed data; it reaches the partitions through one more register. Every
register of a domain therefore enters and leaves reset on one edge, and a
table write in flight is either done whole or not at all. Every ready output
and every valid output on ``core_clk`` is 0 from the fifth rising edge after
``core_rst_n`` falls until at least the fifth rising edge after it rises.
The ring side learns of the core reset through its own synchronizer, so
``ring_req_ready`` is 0 from the fourth rising edge of ``ring_clk`` after the
internal core reset asserts until the core side is out of reset again. After a
core reset the core side takes no ring request until the ring side has seen
that reset and left it, so an access that the reset interrupted never starts
again. A ring
request that the core reset interrupted is answered with ``ring_rsp_error``,
and one whose access the core side had finished when the reset asserted is
answered normally. A request taken after the internal core reset asserted,
before ``ring_req_ready`` fell, counts as interrupted, which a short core
reset can cause. The tables keep their contents, and the classifier,
tracker and fence registers return to their reset values. Reads outstanding
at a core reset end without a final header, and the QM takes the fall of
``qm_in_ready`` as their end. The hosts are not reset with the core and may
still answer those reads, so every tracker entry stays in quarantine until
its last completion arrives or, after firmware has written the port's TICK
and QUARANTINE, for QUARANTINE ticks.

A ring reset alone clears the ring side of the ring controller. Its pin is
synchronized to ``ring_clk`` in the same way, and each side of the ring
controller sees the other side's internal reset through one more such
synchronizer, so neither side's registers see a reset edge that is not on
their own clock.
``ring_req_ready`` and ``ring_rsp_valid`` are 0 from the fourth rising edge of
``ring_clk`` after ``ring_rst_n`` falls until at least the fifth after it
rises. An access that
the core side has started is finished or dropped there, and its response is
never given. A write in flight may or may not take effect. Traffic on the
data ports goes on undisturbed.

After either reset every control output is known (0 or 1) even where the
registers held unknown values before it: every valid and ready output,
``ring_rsp_error`` and ``ring_rsp_rdata``. ``scan_out`` is not among them.
Outside the ``scan`` mode it carries the last flop of each chain, which can be
a data register without reset, and the tester reads it only while shifting.

After either reset ``ring_req_ready`` rises only once both sides are out of
reset and the core side is idle. A word offered in the first cycle after a
reset ends moves as soon as the ready output rises, and is handled like any
other.
