Interface of kulan_ddrc
=======================

kulan_ddrc takes 32-byte line requests from four cores and serves them from a
x40 low-power DDR SDRAM with four ranks.

Clock and tCK
-------------

All ports except the register port, ``dqs_in`` and ``dq_in`` are synchronous to
``clk_core`` (7.2727 ns). The DRAM clock ``ck_out`` is ``clk_core`` divided by
four, so one tCK is four core cycles, which we number phase 0 to 3. ``ck_out``
rises on the core edge that starts phase 0 and falls on the edge that starts
phase 2. A beat of DRAM data lasts two core cycles.

The command outputs (``ddr_cke``, ``ddr_cs_n``, ``ddr_ras_n``, ``ddr_cas_n``,
``ddr_we_n``, ``ddr_ba``, ``ddr_addr``) change only on the core edge that starts
phase 2, two core cycles before a ``ck_out`` rising edge. The DRAM samples them
on that rising edge. Below, "bus tCK n" is the tCK that begins with the n-th
``ck_out`` rising edge, and a command "in tCK n" is the one sampled there.

While ``rst_core_n`` is low, ``ck_out`` is held low, ``ddr_cke`` is low,
``ddr_cs_n`` is high and every output enable is low.

Requestor ports
---------------

There are four identical ports, ``core0_`` to ``core3_``. Every handshake
completes on a rising edge of ``clk_core`` where valid and ready are both high.
The inputs are registered at the pins, so a ready output refers to the pin
state seen at that edge and a source may hold valid high indefinitely.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``coreN_req_valid``
     - in
     - 1
     - request present
   * - ``coreN_req_ready``
     - out
     - 1
     - request accepted when both are high
   * - ``coreN_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``coreN_req_addr``
     - in
     - 32
     - byte address of the line
   * - ``coreN_req_id``
     - in
     - 4
     - returned with the read data
   * - ``coreN_wr_valid``
     - in
     - 1
     - write data word present
   * - ``coreN_wr_ready``
     - out
     - 1
     - word accepted when both are high
   * - ``coreN_wr_data``
     - in
     - 64
     - write data word
   * - ``coreN_rd_valid``
     - out
     - 1
     - read data word present
   * - ``coreN_rd_ready``
     - in
     - 1
     - word taken when both are high
   * - ``coreN_rd_data``
     - out
     - 64
     - read data word
   * - ``coreN_rd_id``
     - out
     - 4
     - ID of the read that the word belongs to
   * - ``coreN_rd_last``
     - out
     - 1
     - high on the fourth word of a line
   * - ``coreN_rd_error``
     - out
     - 1
     - see Errors

Address decoding
~~~~~~~~~~~~~~~~

A line is 32 bytes. Address bits [4:0] are ignored and bits [31:28] are not
decoded, so the 256 MB space repeats above that.

========= ==============================
bits      field
========= ==============================
[6:5]     rank
[8:7]     bank
[14:9]    column of the burst (DRAM column address is {column, 3'b000})
[27:15]   row
========= ==============================

Writes
~~~~~~

A write line is four 64-bit words on the ``wr`` channel, word 0 first. Word k
holds bytes 8k to 8k+7 of the line, byte 8k in bits [7:0]. The data of a write
must follow its request: ``coreN_wr_ready`` stays low until the port holds an
accepted write whose data have not all arrived. Data words are taken in the
order in which the writes were accepted, four per write, and a core can send
data for one write while requests of later writes go ahead. A write waits for
data until its fourth word has been taken. While eight writes of a core wait
for data, ``req_ready`` is low for all of that core's requests, so a core must
send the data of its accepted writes without waiting for a read. A write has
no response.

Reads
~~~~~

A read returns four words on the ``rd`` channel, word 0 first, with the
request's ID on every word and ``rd_last`` on the fourth. No word of another
read comes between the four words of a line, but ``rd_valid`` may be low
between them. While ``rd_valid`` is high and ``rd_ready`` is low, ``rd_data``,
``rd_id``, ``rd_last`` and ``rd_error`` hold their values. Lines of different
reads can return in any order (see Ordering). A core must not reuse a read ID
until the last word of the earlier read with that ID has been taken; the port
returns the ID as given and has no other way to tell two reads apart.

Acceptance and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``req_ready`` falls when a request of the core finds the queue of its rank and
direction full (32 entries in SRAM and the look-ahead entries), and it then
holds all of that core's requests until the queue has room. Writes waiting for
data can also hold it low (see Writes). A port that stops taking read data
(``rd_ready`` low) holds up only its own reads: the read-line store keeps up to
four lines per rank for each core, and further reads of that core wait in their
queues.

The four ports share one enqueue slot per rank and cycle, served round robin.
When all four cores offer requests to one rank in every cycle, each core gets
one in every four cycles until its queue is full.

A request may be presented from the first cycle after ``rst_core_n`` rises, and
``req_ready`` rises after the third ``clk_core`` edge (see Resets). Requests
are accepted before the DRAM is initialized. They wait in the queues until
``init_done`` is set, and nothing is issued to the DRAM before then.

Ordering
--------

The outcome is defined wherever two requests can meet:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - one core, one line, any directions
     - executed in acceptance order: a read returns the data of the last write
       of that core accepted before it (read-after-write, write-after-read and
       write-after-write all hold)
   * - one core, one rank, different lines
     - executed in acceptance order between reads and writes; reads (or writes)
       to different banks may pass each other through the look-ahead window,
       but never one to the same bank
   * - one core, different ranks
     - order is free
   * - different cores, any addresses
     - order is free; a line is transferred whole, so a read sees either all of
       another core's write to that line or none of it
   * - one core, return order of reads
     - free; lines return in the order in which their bursts were issued
   * - refresh and a request to the same rank
     - the request waits; refresh order relative to requests is free

Throughput and latency
----------------------

Consecutive bursts on the DRAM bus are at least 5 tCK (20 core cycles) apart,
whatever their ranks and directions, and a burst is issued every 5 tCK while
any queued request is eligible. With requests queued for all four ranks the
interval is exactly 20 core cycles on average, for any mix of reads and
writes, apart from refresh of a rank whose turn it is. Within one rank, bursts
to one bank need 6 tCK between reads and 8 tCK after a write, so a rank alone
reaches one burst every 5 tCK only across banks.

Scheduling is round robin over ranks, then over cores within a rank. A core
whose oldest order-ready request finds its bank busy when another core is
granted on that rank reserves that bank: other cores' requests to it are held
back until that request has issued. A core therefore waits a bounded time for
its bank. In the same way, a core whose oldest order-ready request is a
read that waits only for tWTR or for the end of a REFRESH while another core's
write to that rank is granted holds back further writes to the rank until its
read has issued.

Read return: with ``rd_ready`` high from the strobe edge that captures the
line's first beat, and every earlier line of that core taken by then, the last
word of a line appears on the port at most 11 core cycles after the strobe
edge that captures its last beat.

DRAM interface
--------------

The memory is a x40 DLL-less low-power DDR SDRAM with four ranks, four banks,
13 row bits and BL8. Lane i (0 to 4) is ``dq[8i+7:8i]`` with ``dm_out[i]``,
``dqs_out[i]``, ``dqs_in[i]``, ``dq_oe[i]`` and ``dqs_oe[i]``. Lanes 0 to 3 carry
the data bytes of each 32-bit beat (lane i carries byte i), and lane 4 carries
the check byte.

Commands
~~~~~~~~

========== ========== ======= ======= ====== =========================================
command    CS_n       RAS_n   CAS_n   WE_n   address and bank
========== ========== ======= ======= ====== =========================================
NOP        all high   1       1       1      BA and A hold their last value
ACTIVATE   rank low   0       1       1      BA = bank, A = row
READ       rank low   1       0       1      BA = bank, A[8:0] = {column, 000}, A10 = 1
WRITE      rank low   1       0       0      BA = bank, A[8:0] = {column, 000}, A10 = 1
REFRESH    rank low   0       0       1      BA and A hold their last value
PRECHARGE  all low    0       1       0      A10 = 1 (all banks), init only
MRS        all low    0       0       0      BA = 00 mode, BA = 10 extended mode
========== ========== ======= ======= ====== =========================================

"rank low" means that only the ``ddr_cs_n`` bit of the addressed rank is low.
The other address bits of READ and WRITE are 0.

Every READ and WRITE has auto-precharge (A10 high).

A line is eight 32-bit beats. Beat j carries bytes 4j to 4j+3 of the line,
byte 4j on lane 0, so word k of a port transfer is beat 2k in its low half and
beat 2k+1 in its high half.

Each burst owns the four bus tCKs D to D+3 ahead of its data slot D+4 to D+7:

======== ====================== ==================================
burst    ACTIVATE in tCK        READ or WRITE in tCK
======== ====================== ==================================
read     D + 4 - CL - tRCD      D + 4 - CL
write    D + 3 - tRCD           D + 3 (write latency 1)
======== ====================== ==================================

so read data leave the DRAM in tCK D+4 to D+7 and write data enter it in the
same tCKs. The next burst's D is at least 5 tCK later. REFRESH uses a tCK that
no burst command occupies. The DRAM model of the testbench must reject any
command that breaks a rule of the table below, at the programmed values.

============== ====================================================================
rule           holds
============== ====================================================================
init           no command but NOP before the init sequence, and the sequence as below
tRCD           ACTIVATE to READ or WRITE of that bank
tRC            ACTIVATE to ACTIVATE of one bank
tRAS           ACTIVATE to the start of its auto-precharge
tRP            end of auto-precharge to the next ACTIVATE or REFRESH of the rank
tWR            last write beat to the start of auto-precharge
tWTR           last write beat of a rank to a READ of the same rank
tRFC           REFRESH to the next command of that rank
refresh        every rank gets REFRESH as stated under Init sequence
bus            no two bursts' data tCKs overlap, with a free tCK between them
bank state     ACTIVATE only to an idle bank, READ/WRITE only to an active one,
               REFRESH only with all banks of the rank idle
============== ====================================================================

Each figure is the least number of tCK from the first event of a rule to the
second, so a command of the rank may come tRFC tCK after its REFRESH. The init
sequence counts NOP tCKs instead.

A read's auto-precharge starts BL/2 = 4 tCK after the READ, or at tRAS after
the ACTIVATE if later. A write's starts tWR after the last data beat (WRITE +
1 + 4 tCK), or at tRAS if later.

Write data
~~~~~~~~~~

For a write whose data slot starts at bus tCK D+4, beat k (k = 0 to 7) is driven
on ``dq_out`` for two core cycles, starting one core cycle before the k-th
``dqs_out`` edge. ``dqs_out[i]`` rises on the core edge that starts phase 0 of tCK
D+4, together with ``ck_out``, and toggles every two core cycles for eight edges,
so each strobe edge sits in the middle of its beat. Beat 2j is taken on a
rising edge and beat 2j+1 on a falling edge.

``dqs_oe[i]`` is high from two core cycles before the first strobe edge to two
core cycles after the last, with ``dqs_out`` low outside the eight edges
(preamble and postamble of half a tCK). ``dq_oe[i]`` is high while the eight
beats are driven. ``dm_out[i]`` is low on every beat of a write burst and high
at all other times, so a beat outside a burst can never write. All five lanes
of a burst have identical timing.

Within a lane, DQ, DM and the enables reach the ports within 0.4 ns of that
lane's strobe, once the designed offset of one core cycle is removed.

Read data and the read gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a read with data slot D+4, the DRAM drives ``dqs_in`` low as a preamble
during tCK D+3, then eight edges, edge-aligned with DQ, then a postamble low,
after which the strobe is undriven. The pad ring delays the strobe by a
quarter tCK, so at the block's pins DQ is centred on each strobe edge and
valid from 2.2 ns before to 2.2 ns after it. Beat 2j is captured on a rising
edge of ``dqs_in[i]``, beat 2j+1 on a falling edge.

The strobe is undriven between bursts, so each lane has a read gate. The gate
opens ``GATE_OFFSET`` core cycles after the ``ck_out`` rising edge that starts
tCK D+3, where ``GATE_OFFSET`` is the 4-bit field of the rank in register
``GATE``. It must open while the strobe is held low in the preamble. The
gate closes itself on the fourth falling edge of the strobe, and the core also
closes it 18 core cycles after it opened, whichever comes first. The core
takes exactly four beat pairs from every lane for each read.

Choose ``GATE_OFFSET`` so that the gate opens about half a tCK before the
first rising edge of the strobe at the pins. The window is then about 9 ns on
each side. The offsets of the four ranks may differ by at most one core cycle.
For example, with a round trip of 12 ns from the ``ck_out`` pin to the strobe
at the ``dqs_in`` pin, the first rising edge arrives 29.1 + 12 = 41.1 ns after
the rising edge that starts tCK D+3, so an offset of 4 (29.1 ns) opens the gate
12 ns before it.

A lane that has not delivered four beat pairs 22 core cycles after its gate
opened (a missing strobe edge) is realigned: the FIFOs of all lanes are
emptied, the missing words of the line are returned as zeros with
``rd_error``, the line is returned with ``rd_error`` on its last word, and
STROBE_ERRORS counts it. The next read is not affected. A lane never delivers
more than four beat pairs, since its gate closes on the fourth falling edge.
An extra strobe edge after the burst is therefore ignored. An extra edge in
the preamble after the gate has opened shifts that lane's bytes by one beat
pair. This is not detected as a strobe error, and ECC reports it as an error
in most but not all cases.

Errors
------

Each 32-bit beat carries an 8-bit SEC-DED check byte on lane 4, from a Hsiao
code with odd-weight columns. Data bit j of the beat (j = 0 to 31) has as its
column the byte B rotated left by j mod 8 places, where B is 0x07 for bits 0
to 7, 0x0B for bits 8 to 15, 0x13 for bits 16 to 23 and 0x25 for bits 24 to 31.
So bit 0 has 0x07, bit 1 has 0x0E, bit 7 has 0x83 and bit 8 has 0x0B. Check
bit i has the column with only bit i set. Check bit i is the XOR of the data
bits whose column has bit i set, and each check bit covers twelve data bits.

On a read the syndrome is the received check byte XOR the check byte computed
from the received data. A zero syndrome is a clean beat. A syndrome equal to a
column marks a single-bit error in that bit, which is corrected and counted in
``ECC_CORRECTED``. Any other syndrome is an uncorrectable error. It is counted
in ``ECC_UNCORRECTED``, and that beat is returned as received with ``rd_error``
high on its word. The other beat of the word is still corrected. The line's
address goes to ``ECC_ADDRESS`` when that register holds no line yet (see
Register port).

``rd_error`` on a word other than the last covers that word alone. On the word
with ``rd_last`` it covers the whole line: it is high if any beat of the line
had an uncorrectable error or any lane was realigned.

Register port
-------------

The register port runs on ``clk_reg`` (25 MHz) with a four-phase handshake.
The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req`` and holds everything steady until ``reg_ack`` rises. For a read,
``reg_rdata`` is valid while ``reg_ack`` is high. It changes only on the
``clk_reg`` edge at which ``reg_ack`` rises, and then holds. On a write it shows
the register's value from before the write. The requester then lowers
``reg_req``, and ``reg_ack`` falls after it. A new request may start once
``reg_ack`` is low. An access takes about six ``clk_reg`` cycles. ``clk_reg``
may stop, held low, while no access is in progress.

``reg_addr`` is a register number. Reads of unlisted numbers return 0, and
writes to them are ignored. CONTROL and ERROR_CLEAR read 0. Bits outside the
listed fields read 0 and ignore writes. Fields marked RW-I can be written only
while ``init_done`` is 0; a later write is acknowledged and has no effect, so
no burst ever sees a parameter change in flight. A write while init_busy is 1
takes effect at once. CL and EMRS must not change after INIT_START.

============ ================ ====== ============================================================
number       name             access fields
============ ================ ====== ============================================================
0x00         CONTROL          W      [0] INIT_START: write 1 to start the init sequence
0x01         STATUS           R      [0] init_done, [1] init_busy, [2] queue parity error (sticky),
                                      [3] ECC_ADDRESS holds a line
0x02         TIMING0          RW-I   see below
0x03         TIMING1          RW-I   [15:0] tREFI, [31:16] INIT_WAIT
0x04         GATE             RW-I   [4r+3:4r] GATE_OFFSET of rank r, 1 to 15
0x05         EMRS             RW-I   [12:0] extended mode register value
0x08         ECC_CORRECTED    R      [15:0] count of corrected beats, saturating
0x09         ECC_UNCORRECTED  R      [15:0] count of uncorrectable beats, saturating
0x0A         ECC_ADDRESS      R      [31:0] {4'b0, row, column, bank, rank, 5'b0} of the first uncorrectable
                                      line since the core reset or the last ERROR_CLEAR
0x0B         STROBE_ERRORS    R      [15:0] count of realigned lines, saturating
0x0C         ERROR_CLEAR      W      writing any value clears the three counters, STATUS[2] and STATUS[3]
============ ================ ====== ============================================================

The ECC_ADDRESS layout is the request's byte address with bits [31:28] and
[4:0] zero.

ECC_ADDRESS keeps the first uncorrectable line. After the core reset
(``rst_core_n``) or an ERROR_CLEAR write, STATUS[3] is 0 and the next
uncorrectable line loads ECC_ADDRESS and sets STATUS[3]. Later uncorrectable
lines are still counted in ECC_UNCORRECTED and flagged with ``rd_error``, but
they leave ECC_ADDRESS alone until the next clear. As for the counters, a
line that is counted in the same ``clk_core`` cycle as the clear is kept, so
it loads ECC_ADDRESS and sets STATUS[3] after the clear. The register reset
(``rst_reg_n``) alone clears neither.

A failing device tends to give a run of bad lines, and the first of them is
the one that locates the fault. The error handler should read STATUS, take
ECC_ADDRESS only when STATUS[3] is 1, and then write ERROR_CLEAR to arm the
capture again. Up to release 2.1 every uncorrectable line overwrote
ECC_ADDRESS and STATUS[3] read 0. A handler written for those releases still
works, but it now reads the first bad line since its last clear instead of
the last one.

TIMING0 fields, all in tCK:

========= ======= ======= =========== ===========
field     bits    reset   range       note
========= ======= ======= =========== ===========
CL        [1:0]   3       2 to 3      CAS latency
tRCD      [3:2]   1       1 to 4 - CL
tRP       [5:4]   1       1 to 3
tRAS      [8:6]   2       1 to 7
tWR       [10:9]  1       1 to 3
tWTR      [12:11] 1       1 to 3
tMRD      [14:13] 2       1 to 3
tRC       [18:15] 2       1 to 15
tRFC      [22:19] 3       1 to 15
========= ======= ======= =========== ===========

tREFI must be at least 24. Other reset values: tREFI 268, INIT_WAIT 6875 (200 us), GATE_OFFSET 4 for every
rank, EMRS 0. Values outside a range give undefined DRAM timing.

Init sequence
-------------

Writing INIT_START while init_busy and init_done are both 0 starts the
sequence. ``ddr_cke`` rises for all ranks in some bus tCK K, and the following
commands go to all ranks at once, with exactly the stated number of NOP tCKs
between two steps.

#. INIT_WAIT NOPs, then PRECHARGE all banks in tCK K + INIT_WAIT + 1;
#. tRP NOPs, then REFRESH;
#. tRFC NOPs, then REFRESH;
#. tRFC NOPs, then MRS with BA = 00 and A = {6'b0, CL, 1'b0, 3'b011} (BL8,
   sequential);
#. tMRD NOPs, then MRS with BA = 10 and A = EMRS;
#. at least tMRD + 1 NOPs before the first burst command.

init_done is set in tCK E + tMRD, where E is the tCK of the MRS with BA = 10.
Staggered refresh then starts and queued requests are issued. Rank r's first
REFRESH comes at most (r + 1) x tREFI / 4 + 16 tCK after init_done is set, and
every later one at most tREFI + 16 tCK after the previous REFRESH of that rank.
INIT_START has no effect once init_done is set. Only ``rst_core_n`` clears
init_done.

Resets
------

``rst_core_n`` is asynchronous to assert and is released synchronously inside
the block. It resets the whole ``clk_core`` domain and the five strobe domains:
queues, line store, rank engines, scheduler, registers (to their reset values),
counters and init_done. ``ck_out`` stops low and ``ddr_cke`` falls, so the DRAM
loses its initialization, and the init sequence must be run again after
``rst_core_n``. Requests and data in flight are lost. While ``rst_core_n`` is
low, ``req_ready``, ``wr_ready`` and ``rd_valid`` are low, and the register port
does not acknowledge. A register access started during the core reset waits
and completes after it. An access that the core reset catches before
``reg_ack`` is performed again after the reset and only then acknowledged, so a
write caught in this way also takes effect after the reset.

``rst_reg_n`` resets only the ``clk_reg`` side of the register port. It must
stay low for at least two ``clk_reg`` cycles. The core
keeps running, the registers keep their values, and an access in progress is
abandoned: ``reg_ack`` falls and the requester must start it again. A write
that had already reached the core may have taken effect.

The release of ``rst_core_n`` passes the two-stage reset synchronizer, so
``req_ready`` rises after the third ``clk_core`` rising edge that follows the
release at the pin, and the first request is accepted on the fourth. In the
first ``clk_reg`` cycle after ``rst_reg_n`` is released, a new register request
may be raised.

Scan and test
-------------

``scan_mode`` and ``scan_enable`` are low in functional operation.
``scan_in[13:0]`` and ``scan_out[13:0]`` carry 14 chains: 0 to 7 on
``clk_core``, 8 on ``clk_reg``, and 9 + i on the strobe of lane i. In shift
mode (both high) each chain shifts on its own clock port, reset synchronizers
are bypassed, the read gates pass the strobe, and ``dq_oe`` and ``dqs_oe`` are
held low, so the pads never drive against the tester.

``scan_enable`` also opens every ``clk_core`` clock gate, so that all flops
shift on every edge. The tester must change it only while the clocks are low,
at least 10 ns before the next rising edge at 25 MHz. Neither mode times that
edge against the gates' latches, since each holds ``scan_enable`` constant.
The block defines no capture mode: a capture cycle with ``scan_enable`` low
runs the functional logic with the gates following their enables, and no
run of the project checks it.
