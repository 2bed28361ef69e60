Top-level synthesis with the bank as a black box
================================================

The top is synthesized with ``SYNTH_BLACKBOXES = prf_bank``. The first two
runs failed.

slang resolves every module in the files it reads, also inside a black box,
and stopped on the bank's macro wrapper::

    rtl/prf_ckpt_ram.sv:12:3: error: unknown module 'fakeregfile_64x64'
    ERROR: Design elaboration failed; see full log for details

ORFS hides slang's diagnostics in its log, so the line above came from the
same read_slang call run by hand. The fix adds the fakeregfile Liberty to the
top's ``ADDITIONAL_LIBS``, which blackboxes the module. abc never maps to it.

The netlist then carried the bank's local parameters on each instance::

    prf_bank #(
      .ADDRESS(32'b00000000000000000000000000010111),
      ...
    ) u_bank0 (

and openroad stopped at ``[ERROR STA-0171] build/prf/1_synth.v line 3309,
syntax error``. These are localparams of ``prf_bank`` that slang exports on a
black box; the RTL overrides none. ``flow/scripts/synth_blackboxes.tcl``,
run as ``SYNTH_CANONICALIZE_TCL``, removes them with ``setparam -unset``. The
third run gave a netlist that links with the bank's abstract (32,753 cells,
56 s).
