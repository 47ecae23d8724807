.. ============================================================================
.. interface_control.rst
.. Control protocol over UDP, included by interface.rst
.. ============================================================================

13. Control protocol
====================

13.1 Transport
--------------

Registers, tables and the snapshot memory are reached over Ethernet through
the RGMII port. The board has one MAC address and one IPv4 address, both
parameters of the top level (``BOARD_MAC``, ``BOARD_IP``). It answers ARP
requests for its IPv4 address and UDP datagrams sent to port 21318 (0x5346).
A datagram is answered only when sent to the board's MAC and IPv4 address.
Frames must be Ethernet II with IPv4 without options and without
fragmentation. The board checks the frame check sequence, the IPv4 header
checksum and a non-zero UDP checksum, and drops every other frame. A reply
goes to the source MAC, IPv4 address and UDP port of its request, from port
21318, with a UDP checksum of zero.

The addresses are held in the Ethernet register file at the addresses below,
with the top-level parameters as reset values. A write takes effect for the
next frame, so the reply to it already leaves from the new address. Like the
rest of the register file they keep their contents through a reset of the
Ethernet domain.

======== ================ ===== ==================== ==============================
Address  Register         Width Reset                Meaning
======== ================ ===== ==================== ==============================
0x000046 ``MAC_HIGH``     16    0x0242               ``BOARD_MAC`` bits 47:32
0x000047 ``MAC_LOW``      32    0x53460001           ``BOARD_MAC`` bits 31:0
0x000048 ``IP_ADDRESS``   32    0xC0A80032           ``BOARD_IP``, 192.168.0.50
0x000049 ``UDP_PORT``     16    0x5346               port, 21318
======== ================ ===== ==================== ==============================

The protocol serves one host at a time. All fields are big-endian.

13.2 Request and reply
----------------------

Every request datagram starts with the following 12-byte header.

======= ======= ============ ====================================================
Offset  Bytes   Field        Meaning
======= ======= ============ ====================================================
0       2       magic        0x5346
2       2       seq          sequence number
4       1       opcode       section 13.3
5       1       flags        zero
6       2       length       number of words of the addressed space, 1 to 256
8       4       address      space and first word address, section 13.5
12      4 n     data         write data
======= ======= ============ ====================================================

Every reply starts with the following header.

======= ======= ============ ====================================================
Offset  Bytes   Field        Meaning
======= ======= ============ ====================================================
0       2       magic        0x5366
2       2       seq          ``seq`` of the request
4       1       opcode       ``opcode`` of the request
5       1       status       section 13.4
6       2       length       number of words that follow in the data
8       4       address      ``address`` of the request
12      4 n     data         read data
======= ======= ============ ====================================================

A register word takes one 32-bit data word. A snapshot word takes two, bits
35:32 in the low bits of the first and bits 31:0 in the second. A datagram
shorter than its header, with another magic, or whose size does not match its
opcode and length is dropped without a reply and counted in
``PROTO_MALFORMED``.

13.3 Opcodes
------------

The opcodes are listed below. A block access covers consecutive word
addresses of one space. A reply without data has ``length`` zero.

====== ============== ============ ==================================================
Code   Name           Length       Action
====== ============== ============ ==================================================
0      status         1            returns ``PROTO_STATUS``. Not sequenced
                                   (section 13.6) and never stored
1      read           1            reads one word
2      write          1            writes one word
3      block read     1 to 256     reads ``length`` words
4      block write    1 to 256     writes ``length`` words
5      run state      1            one data word, the value for ``RUN``. The
                                   address field is ignored
====== ============== ============ ==================================================

A snapshot block access carries at most 182 words, so that its request or
reply fits one unfragmented IPv4 datagram in the 1,500-byte payload of a
standard Ethernet frame. The datagram leaves 1,500 - 20 - 8 - 12 = 1,460 bytes after the IPv4, UDP
and request headers, which is 182.5 snapshot words of 8 bytes. A longer
snapshot block returns ``BAD_LENGTH``.

A run-state request writes ``RUN`` by the rules of interface section 11.3 and
the specification, section on run states. With the value 0 in the running
state it is answered when the drain of ``L`` crossings has ended, so a host
that has the reply can write tables at once. With the value 1 in the
configure state it is answered after the write, and the running state begins
with the next crossing. A value equal to the present state changes nothing
and returns ``OK``, and every run-state request while draining returns
``DRAINING``. A plain write of ``RUN`` follows the same rules but is answered
at once.

13.4 Status
-----------

The reply carries the status codes of the register bus (specification,
section on status codes) and two codes of its own.

====== ================ ===============================================================
Code   Name             Meaning
====== ================ ===============================================================
0-7                     register bus status, specification section 13.3
16     ``BAD_OPCODE``   unknown opcode, nothing done
17     ``BAD_LENGTH``   length out of range for the opcode, nothing done
====== ================ ===============================================================

A block access stops at the first word that does not return ``OK``. Its
reply carries that word's status and, for a block read, the words read
before it. ``IN_RESET`` on a write means that the write may have landed, if
the clock was lost between the commit and the acknowledge (section 13.7).

An error reply is stored like any other reply (section 13.6). A host that
retries after an error sends a new request with a new sequence number.

13.5 Address space
------------------

Bits 31:24 of ``address`` select the space and the low bits give the word
address. Any other space returns ``BAD_ADDRESS``.

============ ============================================ =================
Bits 31:24   Space                                        Word address
============ ============================================ =================
0x00         registers and tables, interface section 11   bits 23:0
0x01         snapshot memory, interface section 12        bits 20:0
============ ============================================ =================

The protocol has its own registers in the Ethernet domain, listed below.
They are read-only except ``PROTO_SCRATCH``. The counters count modulo
2^32, are cleared by ``COUNTER_CLEAR`` and by a reset of the Ethernet domain,
and change when a reply is stored, so a read returns the count before the
reading request.

======== ===================== ========== ==============================================
Address  Register              Bits       Meaning
======== ===================== ========== ==============================================
0x000040 ``PROTO_STATUS``      31:16      last sequence number
                               0          last sequence number valid
0x000041 ``PROTO_EXECUTED``    31:0       requests executed, errors included
0x000042 ``PROTO_DUPLICATES``  31:0       duplicates answered from the stored reply
0x000043 ``PROTO_STALE``       31:0       stale requests and duplicates of a request
                                          in flight, dropped
0x000044 ``PROTO_MALFORMED``   31:0       datagrams dropped by section 13.2
0x000045 ``PROTO_SCRATCH``     31:0       read and written in any state, no effect
======== ===================== ========== ==============================================

13.6 Sequence numbers
---------------------

The host sends one request at a time and waits for its reply. It gives each
new request the next sequence number modulo 2^16 and retransmits the same
datagram when no reply has come within its timeout. A reply whose sequence
number is not that of the outstanding request is discarded.

The board keeps the last sequence number and the whole reply of the last
executed request (up to 256 data words). For a request with sequence number
``s`` and ``d = (s - last) mod 2^16`` it acts as listed below.

===================================== ==========================================================
Case                                  Action
===================================== ==========================================================
no last sequence number               execute, store the reply, ``last = s``
``d = 0``, reply stored               send the stored reply again, execute nothing
``d = 0``, request still in flight    drop, the reply is on its way
``1 <= d <= 32767``                   execute, store the reply, ``last = s``
``d >= 32768``                        drop as stale
opcode status                         answer at once, change nothing
===================================== ==========================================================

There is no last sequence number after a reset of the Ethernet domain. The
rule assumes that the network never delivers a datagram after 32,768 later
requests, which holds on a local network. A host that starts a session
reads ``PROTO_STATUS`` with the status opcode and continues from the last
sequence number plus one.

13.7 Request pipeline
---------------------

The request handler is a pipeline in the eth_clk domain with three stages.

========= ====================================================================================
Stage     Function
========= ====================================================================================
decode    classifies the request by section 13.6 against the reference number, which is
          the youngest new request in flight or else the last stored one, and takes it in
          the next cycle
execute   executes one new request at a time, or reads the stored reply for a duplicate.
          Holds for a bridge handshake or a drain, and decode holds behind it
store     writes the last sequence number and the stored reply at the end of its cycle,
          and holds the reply until the transmitter takes it
========= ====================================================================================

The reference number is the bypass from the execute and store stages. It is
loaded when decode takes a new request, because the store stage writes the
last sequence number only after the execute stage finishes. Nothing else
changes it, so the registered classification still holds when the request
is taken.
Requests leave the pipeline in arrival order. Frames that arrive while a
request waits for a drain may be dropped, and their senders repeat them.
A write to a core_clk target
passes the handshake bridge in three steps: request, commit at the target,
acknowledge. The bridge refuses with ``IN_RESET`` when the target is down
at the request, and also answers ``IN_RESET`` when the clock is lost
between the commit and the acknowledge, so the write has landed although
the status is an error. A run-state request for the configure state that
loses the crossing clock during the drain ends with ``IN_RESET`` and
leaves the board draining, and the drain completes once the clock is back.

13.8 Model check
----------------

The message rules and the pipeline are model-checked in Murphi before the
RTL (``formal/control_messages.m`` and ``formal/control_pipeline.m``, run by
``make -C formal model``). Both models use the smallest size at which
requests collide: three requests with sequence numbers modulo 4 (half window
2) from any start value, so the numbers wrap, two addresses (a local register
and a table entry behind the bridge), and each direction of the network two
datagrams that it may lose, duplicate and reorder. The message model has an
atomic board and a host with retransmission. The pipeline model moves
decode, execute and store on one clock edge with the tables of section 13.7,
and folds the network into arrivals of any copy of an outstanding or
answered request. Its run states are running, draining and configure, and
its table entry stands for every register and table behind the register
bridge. A message that a state does not expect is an error. Both
check at most one execution per request, execution in sequence order, the
stored reply belonging to the last sequence number, read data against the
host's own record, table writes only in the configure state, and that the
host can always finish (a liveness property). Deadlock detection is on.
Cover statements show that duplicates, stale copies, in-flight duplicates,
refusals, the lost acknowledge and the drain are all reached.

The figures of the last run are given below (rumur 2025.02.02, three
threads).

===================== ============= ============= ==========
Model                 States        Rules fired   Time
===================== ============= ============= ==========
control_messages      1,253,560     10,643,040    16 s
control_pipeline      2,027,144     8,385,400     19 s
===================== ============= ============= ==========

The following rule variants were checked, and each fails with a
counterexample. The counterexamples are kept as test sequences in
``tests/cases/``.

====================================== =================================== ==========================
Variant                                Failure                             Test sequence
====================================== =================================== ==========================
duplicate executed, not answered       request executed twice              ``control_duplicate.txt``
every other sequence number is new     late copy executed after the next   ``control_stale.txt``
                                       request
host takes any reply while waiting     duplicate reply taken for the next  ``control_late_reply.txt``
                                       request
no bypass from the store stage         retransmission right behind the     ``control_inflight.txt``
                                       original executed twice
no bypass from the execute stage       two new requests in flight          ``control_inflight.txt``
in-flight duplicate from stored reply  reply of the previous request, or   ``control_inflight.txt``
                                       none
table write without run-state check    table written while running         ``control_refused.txt``
====================================== =================================== ==========================

The checks led to these decisions: stale copies are recognised with the half
window and never executed, error replies are stored, a duplicate of a
request in flight is dropped rather than held, decode has a bypass from both
later stages, and ``IN_RESET`` on a write means that the host must read
the word back. ``control_domain_down.txt`` covers the last of these.

The models leave out block lengths above one, the status opcode, the
statuses other than ``OK``, ``RUNNING``, ``DRAINING`` and ``IN_RESET``, a
reset of the Ethernet domain, a second host, sequence numbers beyond the half
window, the snapshot memory space and its arbiter, and the frame layers below
UDP. No run of either model came near the five-minute limit, so neither was
cut down.

13.9 Test sequences
-------------------

A test sequence in ``tests/cases/control_*.txt`` is replayed by the
top-level testbench from a reset of every domain, with every counter zero,
the board running and the crossing clock present. One step is written per
line, numbers in hexadecimal, and ``#`` starts a comment. A ``send`` leaves
at once, without waiting for the replies of earlier requests, and an
``expect`` waits for the next reply.

=================================================== ==========================================
Line                                                Meaning
=================================================== ==========================================
``send SEQ OPCODE ADDRESS LENGTH [DATA ...]``       send one request datagram
``expect SEQ OPCODE STATUS [DATA ...]``             the next reply must match, data words in
                                                    order, ``*`` matching any word
``allow SEQ OPCODE STATUS [DATA ...]``              at most one reply matching this may come
                                                    before the next ``expect``
``expect none``                                     no reply within 100 us
``wait MICROSECONDS``                               wait before the next line
``crossing_clock stop`` or ``start``                stop or restart the 40 MHz crossing clock
``wait_core_up``                                    wait until ``CLOCK_STATUS`` bit 4 reads 1
``gap CYCLES``                                      eth_clk cycles from the end of the previous
                                                    datagram to the start of the next
``sweep FIRST LAST``                                replay the whole sequence once for every
                                                    ``gap`` value from FIRST to LAST where the
                                                    sequence says ``gap sweep``
=================================================== ==========================================

Opcodes are written by name (``status``, ``read``, ``write``, ``block_read``,
``block_write``, ``run_state``) and statuses by name without the prefix
as in section 13.4 (``OK``, ``RUNNING``, ``IN_RESET``).
