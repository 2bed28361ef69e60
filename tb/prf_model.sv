package prf_model_pkg;

  import prf_pkg::*;

  localparam int REGISTERS = 128;
  localparam int THREAD_WORDS = 32;

  class prf_model;

    // register file
    logic [63:0] active [REGISTERS];
    logic [63:0] shadow [REGISTERS];
    bit active_known [REGISTERS];
    bit shadow_known [REGISTERS];
    bit select [REGISTERS];

    // restore or swap-in between acceptance and response
    bit window_open;
    bit in_window [REGISTERS];
    bit written_in_window [REGISTERS];

    // checkpoint table and slots
    bit slot_valid [2][SLOTS];
    logic [2:0] newest [2];
    bit shadow_valid [2];
    logic [63:0] slot_word [2][SLOTS][THREAD_WORDS];
    bit slot_known [2][SLOTS][THREAD_WORDS];

    // parked contexts
    bit parked [CONTEXTS];
    logic [63:0] context_word [CONTEXTS][THREAD_WORDS];
    bit context_known [CONTEXTS][THREAD_WORDS];

    // configuration and BIST
    bit foreground;
    logic [9:0] bist_pass;
    logic [9:0] bist_fail;
    bit bist_done;

    // macros that the run makes faulty, kept through resets
    logic [9:0] faulty;

    function new();
      faulty = '0;
      power_up();
    endfunction

    function void power_up();
      for (int a = 0; a < REGISTERS; a++) begin
        active[a] = '0;
        shadow[a] = '0;
        active_known[a] = 0;
        shadow_known[a] = 0;
      end
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOTS; s++)
          for (int w = 0; w < THREAD_WORDS; w++) begin
            slot_word[t][s][w] = '0;
            slot_known[t][s][w] = 0;
          end
      for (int c = 0; c < CONTEXTS; c++)
        for (int w = 0; w < THREAD_WORDS; w++) begin
          context_word[c][w] = '0;
          context_known[c][w] = 0;
        end
      window_open = 0;
      for (int a = 0; a < REGISTERS; a++) begin
        in_window[a] = 0;
        written_in_window[a] = 0;
      end
      reset();
    endfunction

    // core reset: contents stay, state goes
    function void reset();
      abandon_window();
      for (int a = 0; a < REGISTERS; a++)
        select[a] = 0;
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < SLOTS; s++)
          slot_valid[t][s] = 0;
        newest[t] = 3'd7;
        shadow_valid[t] = 0;
      end
      for (int c = 0; c < CONTEXTS; c++)
        parked[c] = 0;
      foreground = 0;
      bist_pass = '0;
      bist_fail = '0;
      bist_done = 0;
    endfunction

    // address fields
    static function bit thread_of(logic [6:0] address);
      return address[6];
    endfunction

    static function bit is_arch(logic [6:0] address);
      return !address[5];
    endfunction

    static function logic [6:0] arch_address(bit thread, int word);
      logic [4:0] low = word[4:0];
      return {thread, 1'b0, low};
    endfunction

    // value as a read sees it
    function void read(logic [6:0] address, output logic [63:0] value, output bit known);
      if (select[address]) begin
        value = shadow[address];
        known = shadow_known[address];
      end else begin
        value = active[address];
        known = active_known[address];
      end
      if (in_window[address])
        known = 0;
    endfunction

    function void write(logic [6:0] address, logic [63:0] data);
      active[address] = data;
      active_known[address] = 1;
      select[address] = 0;
      if (in_window[address])
        written_in_window[address] = 1;
    endfunction

    function void forget(logic [6:0] address);
      active_known[address] = 0;
    endfunction

    function void forget_context_word(int context_index, int word);
      context_known[context_index][word] = 0;
    endfunction

    // outcome of a restore or swap-in is settled at its response
    function void close_window();
      for (int a = 0; a < REGISTERS; a++) begin
        if (in_window[a] && written_in_window[a])
          active_known[a] = 0;
        in_window[a] = 0;
        written_in_window[a] = 0;
      end
      window_open = 0;
    endfunction

    // a reset in the middle of a restore or swap-in leaves its entries unknown
    function void abandon_window();
      for (int a = 0; a < REGISTERS; a++) begin
        if (in_window[a])
          active_known[a] = 0;
        in_window[a] = 0;
        written_in_window[a] = 0;
      end
      window_open = 0;
    endfunction

    function void open_window(bit thread);
      window_open = 1;
      for (int w = 0; w < THREAD_WORDS; w++)
        in_window[arch_address(thread, w)] = 1;
    endfunction

    function bit any_slot_valid();
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOTS; s++)
          if (slot_valid[t][s])
            return 1;
      return 0;
    endfunction

    function bit any_parked();
      for (int c = 0; c < CONTEXTS; c++)
        if (parked[c])
          return 1;
      return 0;
    endfunction

    function logic [7:0] valid_bits(bit thread);
      logic [7:0] bits;
      for (int s = 0; s < SLOTS; s++)
        bits[s] = slot_valid[thread][s];
      return bits;
    endfunction

    function logic [15:0] parked_bits();
      logic [15:0] bits;
      for (int c = 0; c < CONTEXTS; c++)
        bits[c] = parked[c];
      return bits;
    endfunction

    function logic [23:0] status_data(logic [1:0] choice);
      case (choice)
        SEL_BIST: return {2'b0, bist_pass, 1'b0, bist_done, bist_fail};
        SEL_THREAD0: return {12'b0, shadow_valid[0], newest[0], valid_bits(0)};
        SEL_THREAD1: return {12'b0, shadow_valid[1], newest[1], valid_bits(1)};
        default: return {7'b0, foreground, parked_bits()};
      endcase
    endfunction

    // applies an accepted command and returns its response
    function logic [31:0] command(logic [31:0] word);
      logic [3:0] opcode = word[31:28];
      bit thread = word[24];
      logic [3:0] index = word[19:16];
      logic [2:0] slot = word[18:16];
      logic [7:0] argument = word[7:0];
      logic [3:0] status = ST_OK;
      logic [23:0] data = '0;

      case (opcode)
        OP_NOP: ;

        OP_CHECKPOINT: begin
          logic [2:0] taken = newest[thread] + 3'd1;
          data = {20'b0, slot_valid[thread][taken], taken};
          for (int a = 0; a < REGISTERS; a++)
            if (thread_of(a) == thread && !select[a]) begin
              shadow[a] = active[a];
              shadow_known[a] = active_known[a];
            end
          for (int w = 0; w < THREAD_WORDS; w++) begin
            slot_word[thread][taken][w] = shadow[arch_address(thread, w)];
            slot_known[thread][taken][w] = shadow_known[arch_address(thread, w)];
          end
          slot_valid[thread][taken] = 1;
          newest[thread] = taken;
          shadow_valid[thread] = 1;
        end

        OP_ABORT: begin
          if (!shadow_valid[thread])
            status = ST_NO_SHADOW;
          else
            for (int a = 0; a < REGISTERS; a++)
              if (thread_of(a) == thread)
                select[a] = 1;
        end

        OP_RESTORE: begin
          if (!slot_valid[thread][slot])
            status = ST_EMPTY_SLOT;
          else begin
            for (int w = 0; w < THREAD_WORDS; w++) begin
              active[arch_address(thread, w)] = slot_word[thread][slot][w];
              active_known[arch_address(thread, w)] = slot_known[thread][slot][w];
              select[arch_address(thread, w)] = 0;
            end
            if (slot != newest[thread])
              shadow_valid[thread] = 0;
            open_window(thread);
          end
        end

        OP_RELEASE: begin
          for (int s = 0; s < SLOTS; s++)
            if (argument[s])
              slot_valid[thread][s] = 0;
        end

        OP_SWAP_OUT: begin
          data = {23'b0, parked[index]};
          for (int w = 0; w < THREAD_WORDS; w++) begin
            logic [63:0] value;
            bit known;
            read(arch_address(thread, w), value, known);
            context_word[index][w] = value;
            context_known[index][w] = known;
          end
          parked[index] = 1;
        end

        OP_SWAP_IN: begin
          if (!parked[index])
            status = ST_EMPTY_CONTEXT;
          else begin
            for (int w = 0; w < THREAD_WORDS; w++) begin
              active[arch_address(thread, w)] = context_word[index][w];
              active_known[arch_address(thread, w)] = context_known[index][w];
              select[arch_address(thread, w)] = 0;
            end
            parked[index] = 0;
            for (int s = 0; s < SLOTS; s++)
              slot_valid[thread][s] = 0;
            shadow_valid[thread] = 0;
            open_window(thread);
          end
        end

        OP_CONFIG: foreground = argument[0];

        OP_BIST_START: begin
          if (any_slot_valid() || any_parked())
            status = ST_BIST_REFUSED;
          else begin
            bist_pass = ~faulty;
            bist_fail = faulty;
            bist_done = 1;
            data = {14'b0, bist_fail};
            // march c- leaves every macro word overwritten
            for (int t = 0; t < 2; t++)
              for (int s = 0; s < SLOTS; s++)
                for (int w = 0; w < THREAD_WORDS; w++)
                  slot_known[t][s][w] = 0;
            for (int c = 0; c < CONTEXTS; c++)
              for (int w = 0; w < THREAD_WORDS; w++)
                context_known[c][w] = 0;
          end
        end

        OP_STATUS: begin
          if (argument[7:2] != 0)
            status = ST_BAD_SELECT;
          else
            data = status_data(argument[1:0]);
        end

        default: status = ST_BAD_OPCODE;
      endcase

      return {opcode, status, data};
    endfunction

  endclass

endpackage
