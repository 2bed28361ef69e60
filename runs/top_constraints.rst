Constraint checks at the top
============================

Global placement runs ``check_setup -verbose`` and stops unless it is clean.
At the top it reported three findings in the flow's mode (``impl``)::

    Warning: There are 3 input ports missing set_input_delay.
      rst_n
      test_mode
      test_rst_n
    Warning: There are 3972 register/latch pins with multiple clocks.
    Warning: There are 2 unconstrained endpoints.
      u_reset_sync/stage1$_DFF_P_/D
      u_shift_clock_gen/u_reset_sync/stage1$_DFF_P_/D

The resets are asynchronous and bound by ``set_max_delay``, and OpenSTA times
them (``rst_n`` to the first synchronizer stage has 1,032 ps of slack), but
``check_setup`` still counts the first stages as unconstrained. Every top
register sees ``clk`` and a shift clock through the clock multiplexers, which
the SDC declares exclusive in this mode. ``test_mode`` is static.

Each finding is accepted in ``flow/prf/settings.tcl`` with the items it
covers and its reason. A finding with any other item, or any other finding,
still stops the flow. The bank has no accepted findings. Note that signoff
requires ``check_setup`` to be clean in its own modes, so the two
synchronizer endpoints may fail there too. This was not run.
