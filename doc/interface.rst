Interface
=========

SanJoaquin-PRF holds the 128 physical integer registers of a two-thread core, 64 bits each, in four banks. The issue cluster reads them through eight read ports and writes them through four write ports. Rename controls checkpoints, restores and context swaps through a 32-bit command channel, and every command returns exactly one 32-bit response, in command order. This document gives everything that can be seen at the block's pins. Figures that verification needs are stated once, here.

Every functional pin is synchronous to the rising edge of ``clk``. A transfer takes place on an edge at which both ``valid`` and ``ready`` of one channel are high. A request may be withdrawn or changed until it is accepted. A cycle is numbered by the edge that ends it, so a request accepted in cycle c is sampled at the edge that ends cycle c.

Register addressing
-------------------

A register address has seven bits.

========== ============ =====================================================
bits       field        meaning
========== ============ =====================================================
``[1:0]``  bank         bank 0 to 3, so consecutive addresses fall in different banks
``[5:2]``  entry        entry within the thread's half of the bank
``[6]``    thread       thread 0 or 1
========== ============ =====================================================

Each bank has ``ENTRIES`` entries (32), half for each thread, so every address is implemented. Entries 0 to 7 of a thread's half are its architectural entries, and architectural register r of thread t is address ``{t, r[4:2], r[1:0]}``. Entries 8 to 15 are speculative. If ``ENTRIES`` is built below 32, entries ``ENTRIES/2`` to 15 of each thread's half are not implemented. A read of one returns zero and a write to one is discarded.

Every entry has an active copy, a shadow copy and a select bit. Its value, as seen by a read, is the shadow copy while the select bit is set and the active copy otherwise. Register contents are not reset. Select bits are cleared by reset.

Pins
----

Read ports
~~~~~~~~~~

There are eight read ports, N = 0 to 7. Issue port i owns read ports 2i and 2i+1.

========================= ===== ====== =========================================================
pin                       dir   width  description
========================= ===== ====== =========================================================
``rdN_req_valid``         in    1      read request
``rdN_req_addr``          in    7      register address
``rdN_req_ready``         out   1      request accepted when high with ``rdN_req_valid``
``rdN_rsp_valid``         out   1      read data available
``rdN_rsp_data``          out   64     read data
``rdN_rsp_ready``         in    1      read data taken when high with ``rdN_rsp_valid``
========================= ===== ====== =========================================================

Write ports
~~~~~~~~~~~

There are four write ports, N = 0 to 3. Issue port i owns write port i.

========================= ===== ====== =========================================================
pin                       dir   width  description
========================= ===== ====== =========================================================
``wrN_valid``             in    1      write request
``wrN_addr``              in    7      register address
``wrN_data``              in    64     write data
``wrN_ready``             out   1      write accepted when high with ``wrN_valid``
========================= ===== ====== =========================================================

Writes have no response.

Command and response channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ====== =========================================================
pin                       dir   width  description
========================= ===== ====== =========================================================
``cmd_valid``             in    1      command
``cmd_data``              in    32     command word
``cmd_ready``             out   1      command accepted when high with ``cmd_valid``
``rsp_valid``             out   1      response
``rsp_data``              out   32     response word
``rsp_ready``             in    1      response taken when high with ``rsp_valid``
========================= ===== ====== =========================================================

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

========================= ===== ====== =========================================================
pin                       dir   width  description
========================= ===== ====== =========================================================
``clk``                   in    1      core clock, 800 MHz
``rst_n``                 in    1      core reset, active low
``test_clk``              in    1      test clock, 625 MHz, asynchronous to ``clk``
``test_rst_n``            in    1      reset of the shift-clock generator, active low
``test_mode``             in    1      static, high in the scan modes
``scan_en``               in    1      scan shift request, sampled at frame boundaries
``scan_in``               in    16     scan chain inputs
``scan_out``              out   16     scan chain outputs
``scan_frame``            out   1      high during state 0 of the shift frame
========================= ===== ====== =========================================================

Read port behaviour
-------------------

A read port accepts a request while its input register is free and its response buffer has room for the response. The response buffer holds five responses (the output register and four entries behind it), and a request is accepted only while fewer than five of the port's reads are outstanding. A read is outstanding from its acceptance until its response is taken. The count that ``rdN_req_ready`` uses is registered, so ``rdN_req_ready`` never depends on ``rdN_rsp_ready`` in the same cycle.

Each bank serves at most two reads a cycle. Read ports that want the same bank are granted round-robin, so no port waits more than four cycles for a grant when all eight ports read one bank. A request that is not granted stays in its port's input register and ``rdN_req_ready`` is low until it is granted.

Responses of one port come back in request order. A response held by a low ``rdN_rsp_ready`` keeps its data, and later responses queue behind it.

=================================================== ==========================
case                                                latency, acceptance to first cycle of ``rdN_rsp_valid``
=================================================== ==========================
no contention                                       4 cycles
eight ports on one bank, all granted in turn        at most 7 cycles
older write to the same register still waiting      4 cycles after that write is granted, plus bank contention
checkpoint or abort pending                         the later of 4 cycles and 2 cycles after the command's response is first valid, plus bank contention
=================================================== ==========================

With ``rdN_rsp_ready`` held high and requests spread evenly over the banks, every port sustains one read a cycle.

Write port behaviour
--------------------

A write port accepts a request while its input register is free. Each bank writes one register a cycle. Writes that want the same bank are granted oldest first, and among writes accepted in the same cycle the lower-numbered port is granted first. A write that is not granted stays in its input register and ``wrN_ready`` is low until it is granted. With writes spread evenly over the banks, every port sustains one write a cycle.

A write stores the data into the entry's active copy and clears its select bit.

For a foreground restore, a swap-in or a swap-out, ``wrN_ready`` is also held low from the cycle after the command's acceptance until its response is first valid. A background restore takes no ``ready``, only grants (see the configuration write).

Ordering
--------

Requests are ordered by the cycle in which they are accepted. The table gives the outcome wherever two requests meet on one register or one resource.

============================================================================== =====================================================================
requests that meet                                                             outcome
============================================================================== =====================================================================
write, then a read of the same register accepted in a later cycle              the read returns the written value
read, then a write of the same register accepted in a later cycle              the read returns the value from before the write
read and write of the same register accepted in the same cycle                 the order is free: the read returns either value
two writes of the same register accepted in the same cycle                     the higher-numbered write port lands last
two writes of the same register accepted in different cycles                   the later one lands last
checkpoint or abort accepted in cycle c, and any read or write                 requests accepted before c are ordered before it, those accepted in c or later after it
restore, and a read or write of the restored thread's architectural registers  the order is free for each entry until the restore's response, and each read in that window returns either value, independently of other reads of the entry. A read or write accepted in the cycle in which the response is first valid, or later, sees the restored value
swap-in, and a read or write of the thread's architectural registers           the order is free for each entry until the swap-in's response, and each read in that window returns either value, independently of other reads of the entry. A write accepted in the swap-in's cycle lands after it. A read or write accepted in the cycle in which the response is first valid, or later, sees the restored value
swap-out                                                                       stores the values left by every write accepted before the command's cycle, and by none accepted in that cycle or later
============================================================================== =====================================================================

A checkpoint or abort waits for every read and write accepted before it to take effect, and holds every read and write accepted in its own cycle or later until its own effect is complete. It holds requests of both threads. A restore, swap-in or swap-out waits until every write accepted before it has landed. Writes of the restored thread's architectural registers during a restore, and reads during a restore or swap-in, are not checked by the bench, because their outcome is free.

Commands
--------

Command word
~~~~~~~~~~~~

============ =========== =============================================================
bits         field       use
============ =========== =============================================================
``[31:28]``  opcode      see below
``[24]``     thread      thread of checkpoint, abort, restore, release, swap-out and swap-in
``[19:16]``  index       slot (``[18:16]``) of restore, context (``[19:16]``) of swap-out and swap-in
``[7:0]``    argument    slot mask of release, setting of configuration write, select of status read
============ =========== =============================================================

All other bits are ignored.

============ ============== ==============================================================================
opcode       name           operation
============ ============== ==============================================================================
``0x0``      no operation   responds with status OK
``0x1``      checkpoint     copies the thread's register values into their shadows and spills the architectural ones to a slot
``0x2``      abort          sets the select bit of every entry of the thread
``0x3``      restore        writes the thread's architectural entries from a slot
``0x4``      release        clears the valid bit of every slot of the thread that the mask names
``0x5``      swap-out       stores the thread's architectural registers in a parked context
``0x6``      swap-in        writes the thread's architectural entries from a parked context
``0x7``      configuration  ``argument[0]`` sets the restore priority: 0 background, 1 foreground
``0x8``      BIST start     runs March C- on all ten macros
``0x9``      status read    returns state selected by ``argument[1:0]``
others                      responds with status bad opcode and has no effect
============ ============== ==============================================================================

Response word
~~~~~~~~~~~~~

============ =========== ===============================================================
bits         field       use
============ =========== ===============================================================
``[31:28]``  opcode      the command's opcode
``[27:24]``  status      see below
``[23:0]``   data        command-specific, zero where nothing is listed
============ =========== ===============================================================

============ ======================= ============================================================
status       name                    cause
============ ======================= ============================================================
``0x0``      OK
``0x1``      bad opcode              opcode ``0xA`` to ``0xF``
``0x2``      empty slot              restore of a slot that is not valid
``0x3``      no shadow               abort while the thread's shadow holds no valid checkpoint
``0x4``      empty context           swap-in of a context that is not parked
``0x5``      BIST refused            BIST start while any slot of either thread is valid or any context is parked
``0x6``      bad select              status read with ``argument[7:2]`` not zero
============ ======================= ============================================================

A command that fails has no effect other than its response.

Checkpoint state
~~~~~~~~~~~~~~~~

For each thread the block keeps eight slot valid bits, the newest slot (a 3-bit pointer) and a shadow-valid flag. The block also keeps a parked bit for each of the sixteen contexts, and the restore priority. Reset clears every valid, shadow-valid and parked bit, sets each newest pointer to 7 and selects background priority.

Checkpoint of thread t
  Takes slot (newest + 1) mod 8. Every entry of t, speculative ones included, copies its value into its shadow, so an entry whose select bit is set keeps its shadow. The eight architectural shadows of every bank are then spilled into the slot in the background. The slot becomes valid and newest, and the shadow becomes valid. Because slots are taken in ring order, a checkpoint into a full table overwrites the oldest slot. Response data: ``[3]`` set if the slot was valid before, ``[2:0]`` the slot.

Abort of thread t
  Sets the select bit of every entry of t, so every entry reads its shadow. With the shadow not valid, it fails with status no shadow. The shadow stays valid, so a second abort has the same effect.

Restore of thread t from slot s
  Writes the eight architectural entries of t in every bank from slot s, as writes that clear the select bits. Speculative entries are not changed. If s is not the newest slot, the shadow-valid flag is cleared, because the shadow then holds a later checkpoint than the restored one. The response comes when every bank has written all eight words.

Release of thread t
  Clears the valid bit of every slot of t whose bit is set in ``argument``. The newest pointer and the shadow-valid flag are not changed.

Swap-out of thread t to context c
  Stores the values of the eight architectural registers of t (32 registers, over all banks) in context c and marks c parked. A parked context is overwritten. Response data: ``[0]`` set if c was parked before.

Swap-in of thread t from context c
  Writes the eight architectural entries of t in every bank from context c, as writes that clear the select bits, and frees c. It clears every slot valid bit and the shadow-valid flag of t, because they belong to the context that was swapped out. The newest pointer is not changed. With c not parked, it fails with status empty context.

Configuration write
  Sets the restore priority. In background priority a restore word takes a bank's write port only in a cycle in which no write is granted to that bank. Once a word has waited 16 cycles, no write is granted to that bank for one cycle, so every background restore ends. Under continuous writes to its banks a background restore responds within 170 cycles of its acceptance. In foreground priority ``wrN_ready`` is low for the whole restore.

BIST start
  Runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on all ten macros at once on ``clk``. The response comes when the test ends, exactly 649 cycles after the command's acceptance (640 operations, the pipeline to the macros, the compare and the drain of the fail bits). Reads and writes go on during BIST, because they do not use the macros. Every slot is empty and every context free during the test, so no operation needs the macros. Response data: ``[9:0]`` the fail bit of each macro, numbered as in status select 0. A refused start returns data zero.

Status read
  ``argument[1:0]`` selects the data.

  ======== =============================================================================================
  select   data
  ======== =============================================================================================
  0        ``[21:12]`` pass bit of each macro, ``[11]`` BIST busy, ``[10]`` BIST done, ``[9:0]`` fail bit of each macro
  1        thread 0: ``[11]`` shadow valid, ``[10:8]`` newest slot, ``[7:0]`` slot valid bits
  2        thread 1, as select 1
  3        ``[16]`` restore priority, ``[15:0]`` parked bit of each context
  ======== =============================================================================================

  Macro m is the checkpoint macro of bank m/2 for thread m mod 2 (m = 0 to 7), and the context macros are 8 (contexts 0 to 7) and 9 (contexts 8 to 15). A pass bit is set once BIST is done with no fail in that macro. Fail and pass bits hold until the next BIST start or reset.

Command interlocks
~~~~~~~~~~~~~~~~~~

The block executes one command at a time, and ``cmd_ready`` is low from the acceptance of a command until its response has been taken. It is also low while a command cannot start at once:

============================================== ==================================================================
command                                        ``cmd_ready`` is low while
============================================== ==================================================================
checkpoint                                     the spill of the previous checkpoint (either thread) has not read all eight shadows
restore                                        a spill is still writing its slot
swap-out, swap-in, BIST start                  a spill is in progress
any                                            a command is in progress or its response has not been taken
any                                            ``rst_n`` or the reset pipeline behind it is active
============================================== ==================================================================

``cmd_ready`` does not depend on the command offered, so it is low for every command while a spill is in progress. A spill ends at most ten cycles after its checkpoint's flash copy.

No command is accepted during BIST, because BIST start holds ``cmd_ready`` low until its response is taken.

Timing of commands
~~~~~~~~~~~~~~~~~~

Without contention the response of a restore comes at most 14 cycles after the command's acceptance (the bench reports ``restore_cycles``). Older writes that are still waiting when a restore is accepted, for reads of their registers or for their banks, delay its response by at most 20 cycles, so a foreground restore responds within 34 cycles of its acceptance. A checkpoint or abort responds once every older read and write has taken effect and its flash copy or select update is done.

Resets
------

``rst_n`` resets the core. It passes through a two-stage synchronizer on ``clk`` and a pipeline stage into each bank. The reset reaches the logic three cycles after ``rst_n`` falls. From then until the reset has passed through the pipeline after ``rst_n`` rises, every ``ready`` and ``valid`` output is low, so no port accepts a transfer while the logic behind it is in reset. A request accepted in the three cycles after ``rst_n`` falls is lost with the rest. ``rst_n`` must be held low for at least 8 cycles of ``clk``. The first request can be offered in the first cycle after ``rst_n`` rises, and is accepted once ``ready`` rises. ``ready`` rises no later than 4 cycles after ``rst_n`` rises.

A core reset clears every select bit, all command and checkpoint state, the read and write pipelines, the response buffers and the BIST state. Requests that were accepted and not yet answered are lost. Register contents, checkpoint slots and parked contexts keep whatever they held, but after reset no slot is valid and no context is parked.

``test_rst_n`` resets the shift-clock generator alone. It passes through a two-stage synchronizer on ``test_clk`` and must be held low for at least 8 cycles of ``test_clk``. After ``test_rst_n`` falls, ``scan_frame`` keeps its timing for two more ``test_clk`` edges and the shift clocks pulse for three. ``test_rst_n`` has no effect on functional operation, and ``rst_n`` has none on the generator.

Scan
----

Scan is used with ``test_mode`` high. ``test_clk`` runs at 625 MHz, and the generator divides it into frames of five cycles (8 ns). ``scan_frame`` is high during the first ``test_clk`` cycle of each frame, so the tester can align to the frame. In shift, the five shift groups (banks 0 to 3, then the top) each pulse once a frame, 1.6 ns apart, in that order. In capture, all five pulse at the start of the frame.

``scan_en`` is sampled at the start of each frame. When the value sampled at the start of frame F differs from the mode in force, frame F still runs in the old mode, frame F+1 is blank (no group pulses, and the internal scan enable changes at its start), and frame F+2 runs in the new mode. No group therefore sees a changing scan enable in a frame in which it pulses. Every shift run starts with bank 0's pulse, and the first pulse after a capture unloads every captured bit.

After ``test_rst_n`` rises, the generator starts in the last state of a frame, so ``scan_frame`` first rises one ``test_clk`` cycle after the synchronized reset ends. The first frame after the reset pulses no group.

A frame runs in shift only if ``scan_en`` was high at the starts of the two frames before it, and in capture only if it was low at both. Otherwise it is blank, so one capture frame needs ``scan_en`` low at two successive frame starts. A generator reset counts as ``scan_en`` low at both samples.

While ``test_mode`` is high, every functional input (``rd*_req_valid``, ``rd*_req_addr``, ``rd*_rsp_ready``, ``wr*_valid``, ``wr*_addr``, ``wr*_data``, ``cmd_valid``, ``cmd_data`` and ``rsp_ready``) reads as 0 behind its pin, in shift and capture alike. No request, write, command or response handshake completes while ``test_mode`` is high, whatever the pins carry, so capture depends on the chains alone. The functional outputs keep following the registers behind them, which hold chain data after a shift frame. The block's neighbours shift on their own test clocks, and the top's capture clock reaches its registers about 0.5 ns after the ``test_clk`` pin, so a pin-timed input could not be held against it.

Every chain enters the top's shift group first and leaves through bank c/4, so ``scan_in[c]`` is sampled by the top's pulse, 6.4 ns after the rising edge of ``scan_frame``, and ``scan_out[c]`` changes after the pulse of bank c/4, 1.6 x (c/4) ns after that edge. ``scan_in`` and ``scan_en`` may change only within 3.2 ns after the rising edge of ``scan_frame``. The chain description at hand-off gives the length, the order, the lockup latches and the inversion of each of the 16 chains.
