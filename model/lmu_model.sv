// desman-lmu reference model

`timescale 1ns/1ps

package lmu_model_pkg;

  localparam int LANES = 16;
  localparam int WORDS = 256;
  localparam int PATTERNS = 32;
  localparam int CONTEXTS = 8;
  localparam logic [31:0] IDENTIFICATION = 32'h4C4D_5531;

  typedef struct packed {
    logic         vector;
    logic         write;
    logic [127:0] address;
    logic [15:0]  mask;
    logic [4:0]   pattern;
    logic [5:0]   tag;
    logic [511:0] wdata;
  } command_t;

  // expected read return: lanes outside known are not compared
  typedef struct packed {
    logic [5:0]   tag;
    logic [511:0] data;
    logic [15:0]  known;
  } return_t;

  class lmu_model;

    logic [31:0] memory [LANES][WORDS];
    bit          defined [LANES][WORDS];
    logic [7:0]  base [LANES][CONTEXTS];
    logic [7:0]  length [LANES][CONTEXTS];
    logic [3:0]  bank_of [PATTERNS][LANES];

    function new();
      for (int b = 0; b < LANES; b++)
        for (int w = 0; w < WORDS; w++)
          memory[b][w] = '0;
      reset_core();
    endfunction

    // restore reset state of the core
    // Bank contents survive in the SRAMs but are undefined to the user, so every word is forgotten.
    function void reset_core();
      for (int b = 0; b < LANES; b++)
        for (int w = 0; w < WORDS; w++)
          defined[b][w] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        for (int m = 0; m < CONTEXTS; m++) begin
          base[lane][m] = '0;
          length[lane][m] = '0;
        end
      for (int p = 0; p < PATTERNS; p++)
        for (int lane = 0; lane < LANES; lane++)
          bank_of[p][lane] = 4'(lane);
    endfunction

    // compute the circular address
    static function logic [7:0] circular(logic [7:0] base_value, logic [7:0] length_value,
                                         logic [7:0] offset);
      int window;
      int sum;
      window = (length_value == 0) ? 256 : int'(length_value);
      sum = int'(base_value) + int'(offset);
      if (int'(offset) >= window)
        sum = sum - window;
      return 8'(sum);
    endfunction

    static function logic [7:0] lane_address(command_t command, int lane);
      return command.address[8*lane +: 8];
    endfunction

    // map every lane to its bank and word
    function void route(command_t command, output logic [3:0] bank [LANES],
                        output logic [7:0] word [LANES]);
      for (int lane = 0; lane < LANES; lane++) begin
        if (command.vector) begin
          bank[lane] = bank_of[command.pattern][lane];
          word[lane] = lane_address(command, lane);
        end else begin
          bank[lane] = 4'(lane);
          word[lane] = circular(base[lane][command.pattern[2:0]],
                                length[lane][command.pattern[2:0]],
                                lane_address(command, lane));
        end
      end
    endfunction

    static function int trailing_zeros(int value);
      for (int k = 0; k < 4; k++)
        if (value[k])
          return k;
      return 4;
    endfunction

    // test one pair of lanes, i below j, for a shared link or bank port
    static function bit conflict(bit write, logic [3:0] bank_i, logic [7:0] word_i,
                                 logic [3:0] bank_j, logic [7:0] word_j, int i, int j);
      int t;
      bit shared_link;
      bit merged;
      t = trailing_zeros(i ^ j);
      shared_link = (bank_i >> t) == (bank_j >> t);
      merged = !write && bank_i == bank_j && word_i == word_j;
      return shared_link && !merged;
    endfunction

    // list the lanes that issue in each pass
    function void schedule(command_t command, output logic [15:0] issued [$]);
      logic [3:0] bank [LANES];
      logic [7:0] word [LANES];
      logic [15:0] pending;
      logic [15:0] go;
      issued.delete();
      route(command, bank, word);
      pending = command.mask;
      if (!command.vector) begin
        issued.push_back(pending);
        return;
      end
      do begin
        go = '0;
        for (int j = 0; j < LANES; j++) begin
          if (!pending[j])
            continue;
          go[j] = 1'b1;
          for (int i = 0; i < j; i++)
            if (pending[i] && conflict(command.write, bank[i], word[i], bank[j], word[j], i, j))
              go[j] = 1'b0;
        end
        issued.push_back(go);
        pending &= ~go;
      end while (pending != 0);
    endfunction

    // count passes; an empty mask still takes one pass
    function int passes(command_t command);
      logic [15:0] issued [$];
      schedule(command, issued);
      return issued.size();
    endfunction

    // perform one accepted command in acceptance order
    // Writes go lane by lane upward, which leaves the highest lane's data on a shared word.
    function return_t execute(command_t command);
      logic [3:0] bank [LANES];
      logic [7:0] word [LANES];
      return_t result;
      route(command, bank, word);
      result.tag = command.tag;
      result.data = '0;
      result.known = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!command.mask[lane])
          continue;
        if (command.write) begin
          memory[bank[lane]][word[lane]] = command.wdata[32*lane +: 32];
          defined[bank[lane]][word[lane]] = 1'b1;
        end else begin
          result.data[32*lane +: 32] = memory[bank[lane]][word[lane]];
          result.known[lane] = defined[bank[lane]][word[lane]];
        end
      end
      return result;
    endfunction

    // register write
    function void reg_write(logic [7:0] address, logic [31:0] data);
      if (address < 8'h80) begin
        base[address[6:3]][address[2:0]] = data[7:0];
        length[address[6:3]][address[2:0]] = data[15:8];
      end else if (address < 8'hC0) begin
        for (int k = 0; k < 8; k++)
          bank_of[address[5:1]][8*address[0] + k] = data[4*k +: 4];
      end
    endfunction

    // register read; status is supplied by the caller
    function logic [31:0] reg_read(logic [7:0] address, logic [1:0] status = 2'b00);
      logic [31:0] data;
      data = '0;
      if (address < 8'h80) begin
        data[7:0] = base[address[6:3]][address[2:0]];
        data[15:8] = length[address[6:3]][address[2:0]];
      end else if (address < 8'hC0) begin
        for (int k = 0; k < 8; k++)
          data[4*k +: 4] = bank_of[address[5:1]][8*address[0] + k];
      end else if (address == 8'hC0) begin
        data = IDENTIFICATION;
      end else if (address == 8'hC1) begin
        data[1:0] = status;
      end
      return data;
    endfunction

  endclass

  // named patterns as bank numbers for lanes 0 to 15
  function automatic logic [63:0] rotate_pattern(int amount);
    logic [63:0] banks;
    for (int lane = 0; lane < LANES; lane++)
      banks[4*lane +: 4] = 4'((lane + amount) % LANES);
    return banks;
  endfunction

  function automatic logic [63:0] bit_reversal_pattern();
    logic [63:0] banks;
    for (int lane = 0; lane < LANES; lane++)
      banks[4*lane +: 4] = {lane[0], lane[1], lane[2], lane[3]};
    return banks;
  endfunction

  function automatic logic [63:0] corner_turn_pattern();
    logic [63:0] banks;
    for (int lane = 0; lane < LANES; lane++)
      banks[4*lane +: 4] = 4'((lane % 4) * 4 + lane / 4);
    return banks;
  endfunction

  function automatic logic [63:0] broadcast_pattern(int bank);
    logic [63:0] banks;
    for (int lane = 0; lane < LANES; lane++)
      banks[4*lane +: 4] = 4'(bank);
    return banks;
  endfunction

endpackage
