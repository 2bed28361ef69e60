Bank partition
==============

``prf_bank`` holds one bank: ``ENTRIES`` entries of active copy, shadow copy and select bit, two read ports, one write port, a maintenance port for spills, restores and swap-outs, two ``fakeregfile_64x64`` checkpoint macros (one for each thread) and the BIST compare for both. It is hardened once and placed four times as ``u_bank0`` to ``u_bank3``, with no parameter override, so no bank knows its index. Every pin is synchronous to ``clk``. The top drives every input from a register or from shallow logic on registers, and every bank input is registered again at the bank's edge unless the table says otherwise.

An entry index has five bits: ``[4]`` is the thread and ``[3:0]`` the entry within the thread, as in bits 6 and 5:2 of a register address.

Ports
-----

=============================== ===== ====== ==================================================================
pin                             dir   width  description
=============================== ===== ====== ==================================================================
``clk``                         in    1      core clock in ``func`` and ``bist``, the bank's shift clock in ``shift`` and ``capture``
``rst_n``                       in    1      synchronous reset, active low, from a top register
``rdp0_valid``, ``rdp1_valid``  in    1      read request of bank read port 0 or 1
``rdp0_entry``, ``rdp1_entry``  in    5      entry index
``rdp0_data``, ``rdp1_data``    out   64     read data, from the bank output register
``wr_valid``                    in    1      write (functional write or swap-in word)
``wr_entry``                    in    5      entry index
``wr_data``                     in    64     write data
``mnt_ckpt``                    in    2      checkpoint of thread 0 or 1
``mnt_abort``                   in    2      abort of thread 0 or 1
``mnt_spill_slot``              in    3      slot that the checkpoint's spill fills
``mnt_restore``                 in    1      start of a restore
``mnt_swap_out``                in    1      start of a swap-out read
``mnt_thread``                  in    1      thread of the restore or swap-out
``mnt_restore_slot``            in    3      slot of the restore
``mnt_spill_busy``              out   1      a spill is reading shadows or writing its slot
``mnt_restore_busy``            out   1      a restore has words left to write
``mnt_restore_wait``            out   1      a restore word is waiting for the write port in this cycle
``mnt_swap_valid``              out   1      ``mnt_swap_data`` carries a swap-out word
``mnt_swap_data``               out   64     swap-out word
``bist_en``                     in    1      BIST owns both macros' ports
``bist_clear``                  in    1      clears both fail bits
``bist_we``                     in    1      BIST write to both macros
``bist_re``                     in    1      BIST read of both macros
``bist_addr``                   in    6      BIST address
``bist_wdata``                  in    1      data background, copied to all 64 bits
``bist_expect``                 in    1      expected read bit for the read issued with it
``bist_fail``                   out   2      sticky fail bit of the thread 0 and thread 1 macro
``scan_en``                     in    1      scan enable (used from scan insertion on)
``scan_in``                     in    4      scan segment inputs
``scan_out``                    out   4      scan segment outputs, tied low in the RTL
=============================== ===== ====== ==================================================================

Timing at the bank pins
-----------------------

Cycles are counted from the cycle g in which the top presents an input. The bank registers it at the edge that ends cycle g.

========================== ==========================================================================================
input in cycle g           effect
========================== ==========================================================================================
read on ``rdpK``           the entry is read in cycle g+1, and ``rdpK_data`` holds its value in cycle g+2
write                      the entry's active copy and select bit change at the edge that ends cycle g+1
``mnt_ckpt[t]``            thread t's shadows take their entries' values at the edge that ends cycle g+1
``mnt_abort[t]``           thread t's select bits are set at the edge that ends cycle g+1; a write landing at the same edge clears its entry's bit
``mnt_restore``            words 0 to 7 are read from the macro from cycle g+1 on and written through the write stage
``mnt_swap_out``           ``mnt_swap_valid`` is high in cycles g+3 to g+10, with entries 0 to 7 of the thread in order
BIST inputs                the macros see the operation at the edge that ends cycle g+1; a read's data is compared in cycle g+2 and a failure sets the sticky bit at the edge that ends it
========================== ==========================================================================================

A read, a write, a checkpoint or an abort presented in one cycle acts as if in this order: reads see the values from before the cycle's write, checkpoint and abort; the checkpoint copies the value from before the write; the write's select clear wins over the abort's select set.

The write stage takes one cycle. It stores the registered ``wr_*`` request if ``wr_valid`` was high, and otherwise the waiting restore word, if there is one. ``mnt_restore_wait`` is a register output: high in a cycle in which a restore word is waiting. A word is written in the first cycle after it starts waiting in which no ``wr_valid`` arrives. The top must keep ``wr_valid`` low in at least one cycle of every 17 in which ``mnt_restore_wait`` is high.

After ``mnt_ckpt[t]``, the spill engine reads the eight architectural shadows of thread t over eight cycles through the maintenance read port and writes them to slot ``mnt_spill_slot`` (addresses ``{slot, entry}``) of thread t's macro. ``mnt_spill_busy`` is high from the cycle after ``mnt_ckpt`` reaches the bank until the last macro write, at most ten cycles. A swap-out also uses the maintenance read port, so the top never starts one while ``mnt_spill_busy`` is high, and never presents ``mnt_ckpt`` while it is high.

A restore reads addresses ``{slot, 0}`` to ``{slot, 7}`` of thread ``mnt_thread``'s macro, one a cycle while the word register is free, and writes word k into entry k of the thread. ``mnt_restore_busy`` is high from the cycle after ``mnt_restore`` reaches the bank until the cycle after the last word is written. With no ``wr_valid`` in its way a restore writes its last word at the edge that ends cycle g+10.

A swap-out reads the live value of entries 0 to 7 of thread ``mnt_thread`` through the maintenance read port and presents them on ``mnt_swap_data``.

The BIST inputs are registered and, while ``bist_en`` is high, drive both macros' read and write ports in place of the spill and restore engines. A read's data is compared bit by bit with ``bist_expect`` and any mismatch sets the macro's fail bit. ``bist_clear`` clears both bits.

``rst_n`` clears every select bit and the state of the spill, restore and swap-out engines and of the BIST compare. Register contents and macro contents are not reset.
