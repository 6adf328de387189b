// Vector unit reference model

package vecunit_model_pkg;

  class vecunit_model;
    int unsigned lanes;
    int unsigned elem_w;
    longint unsigned mask;

    longint unsigned rf[][];
    bit              rf_known[][];
    longint unsigned ob[][];
    bit              ob_known[][];
    longint unsigned accumulator[];
    longint unsigned scalar;

    longint unsigned results[][];
    bit [31:0]       expected[$];
    string     complaint;
    int unsigned commands, elements;

    function new(int unsigned lane_count, int unsigned element_width);
      lanes  = lane_count;
      elem_w = element_width;
      mask   = (64'd1 << elem_w) - 1;
      rf          = new[lanes];
      rf_known    = new[lanes];
      ob          = new[lanes];
      ob_known    = new[lanes];
      accumulator = new[lanes];
      foreach (rf[i]) begin
        rf[i]       = new[256];
        rf_known[i] = new[256];
        ob[i]       = new[128];
        ob_known[i] = new[128];
      end
      reset(1'b0);
    endfunction

    // Reset: SRAM contents survive only a reset with no traffic
    function void reset(bit quiescent);
      expected.delete();
      scalar = 0;
      foreach (accumulator[i]) accumulator[i] = 0;
      if (!quiescent)
        foreach (rf[i]) begin
          foreach (rf_known[i][a]) rf_known[i][a] = 0;
          foreach (ob_known[i][a]) ob_known[i][a] = 0;
        end
    endfunction

    function bit lane_hit(int unsigned field, int unsigned lane);
      return field == 15 || field == lane;
    endfunction

    function longint signed signed_of(longint unsigned value);
      return (value >> (elem_w - 1)) & 1 ? longint'(value | ~mask) : longint'(value);
    endfunction

    function int unsigned shift_of(longint unsigned value);
      return int'(value & (elem_w - 1));
    endfunction

    function longint unsigned rf_read(int unsigned lane, int unsigned address);
      if (!rf_known[lane][address] && complaint == "")
        $sformat(complaint, "model read unknown RF word lane %0d address %0d", lane, address);
      return rf[lane][address];
    endfunction

    function longint unsigned ob_read(int unsigned lane, int unsigned address);
      if (!ob_known[lane][address] && complaint == "")
        $sformat(complaint, "model read unknown OB word lane %0d address %0d", lane, address);
      return ob[lane][address];
    endfunction

    function longint unsigned operate(int unsigned funct, longint unsigned a, longint unsigned b, int unsigned lane, bit clear);
      longint unsigned result, total, difference;
      longint signed   sa, sb;
      int unsigned     amount, count;
      sa = signed_of(a);
      sb = signed_of(b);
      amount = shift_of(b);
      total = a + b;
      difference = (a - b) & mask;
      case (funct)
        5'h00: result = total;
        5'h01: result = difference;
        5'h02: result = a * b;
        5'h03: begin
          accumulator[lane] = ((clear ? 0 : accumulator[lane]) + a * b) & mask;
          result = accumulator[lane];
        end
        5'h04: result = sa < sb ? a : b;
        5'h05: result = sa < sb ? b : a;
        5'h06: result = a < b ? a : b;
        5'h07: result = a < b ? b : a;
        5'h08: result = a << amount;
        5'h09: result = a >> amount;
        5'h0a: result = sa >>> amount;
        5'h0b: result = a & b;
        5'h0c: result = a | b;
        5'h0d: result = a ^ b;
        5'h0e: result = sa < sb;
        5'h0f: result = a < b;
        5'h10: begin
          longint signed s = sa + sb;
          longint signed top = (64'sd1 <<< (elem_w - 1)) - 1;
          result = s > top ? top : s < -top - 1 ? -top - 1 : s;
        end
        5'h11: begin
          longint signed s = sa - sb;
          longint signed top = (64'sd1 <<< (elem_w - 1)) - 1;
          result = s > top ? top : s < -top - 1 ? -top - 1 : s;
        end
        5'h12: result = a < b ? b - a : a - b;
        5'h13: result = total >> 1;
        5'h14: result = amount == 0 ? a : (a << amount) | (a >> (elem_w - amount));
        5'h15: result = amount == 0 ? a : (a >> amount) | (a << (elem_w - amount));
        5'h16: begin
          count = elem_w;
          for (int i = 0; i < elem_w; i++)
            if ((a >> i) & 1) count = elem_w - 1 - i;
          result = count;
        end
        5'h17: begin
          count = 0;
          for (int i = 0; i < elem_w; i++)
            count += int'((a >> i) & 1);
          result = count;
        end
        default: result = 0;
      endcase
      return result & mask;
    endfunction

    // Execute one accepted command
    function void execute(bit [63:0] command);
      int unsigned opcode, lane, address;
      longint unsigned data;
      opcode  = command[63:60];
      lane    = command[59:56];
      address = command[55:48];
      data    = command[31:0] & mask;
      commands++;
      case (opcode)
        1: for (int i = 0; i < lanes; i++)
             if (lane_hit(lane, i)) begin
               rf[i][address] = data;
               rf_known[i][address] = 1;
             end
        2: for (int i = 0; i < lanes; i++)
             if (lane_hit(lane, i)) begin
               ob[i][address % 128] = data;
               ob_known[i][address % 128] = 1;
             end
        3: for (int n = 0; n <= command[31:24]; n++)
             expected.push_back(lane < lanes ? 32'(rf_read(lane, (address + n) % 256)) : 32'd0);
        4: vector(command);
        5: scalar = data;
        6: expected.push_back(command[31:0]);
        default: ;
      endcase
    endfunction

    // Element j reads its source after the writes of elements up to j-3 have landed
    function void vector(bit [63:0] command);
      int unsigned funct, vd, vs1, base, count;
      bit use_scalar, clear;
      funct      = command[20:16];
      vd         = command[55:48];
      vs1        = command[47:40];
      base       = command[39:33];
      use_scalar = command[32];
      count      = command[31:24] + 1;
      clear      = command[8];
      results    = new[lanes];
      foreach (results[i]) results[i] = new[count];
      for (int j = 0; j < count; j++) begin
        if (j >= 3) land(vd, j - 3);
        for (int i = 0; i < lanes; i++) begin
          longint unsigned a, b;
          a = rf_read(i, (vs1 + j) % 256);
          b = use_scalar ? scalar : ob_read(i, (base + j) % 128);
          results[i][j] = operate(funct, a, b, i, clear && j == 0);
        end
        elements++;
      end
      for (int j = count > 3 ? count - 3 : 0; j < count; j++)
        land(vd, j);
    endfunction

    function void land(int unsigned vd, int unsigned j);
      for (int i = 0; i < lanes; i++) begin
        rf[i][(vd + j) % 256] = results[i][j];
        rf_known[i][(vd + j) % 256] = 1;
      end
    endfunction

  endclass

endpackage
