// Behavioural model of the IHP single-port SRAM macros with a BIST port.
// A_BIST_EN selects the BIST pins or the functional pins, clock included. A
// rising edge of the selected clock writes DIN under the bit mask, reads, or
// does both, when DOUT returns the new word. DOUT holds otherwise, and A_DLY
// has no effect. +stuck=INSTANCE:WORD:BIT:VALUE[,...] plants a stuck cell,
// for testing the BIST itself. Each macro takes the first entry whose
// INSTANCE its path contains.
module tnr_sram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  wire            A_CLK,
  input  wire            A_MEN,
  input  wire            A_WEN,
  input  wire            A_REN,
  input  wire [AW-1:0]   A_ADDR,
  input  wire [BITS-1:0] A_DIN,
  input  wire            A_DLY,
  output wire [BITS-1:0] A_DOUT,
  input  wire [BITS-1:0] A_BM,
  input  wire            A_BIST_CLK,
  input  wire            A_BIST_EN,
  input  wire            A_BIST_MEN,
  input  wire            A_BIST_WEN,
  input  wire            A_BIST_REN,
  input  wire [AW-1:0]   A_BIST_ADDR,
  input  wire [BITS-1:0] A_BIST_DIN,
  input  wire [BITS-1:0] A_BIST_BM
);

  logic [BITS-1:0] array [WORDS];
  logic [BITS-1:0] read_word;

  assign A_DOUT = read_word;

  // A planted cell is a defect of the array. It holds its value from time
  // zero in every access on either port, and nothing ends it, so neither a
  // random start nor the order in which resets act can move it. The entries
  // must therefore name words that the function never reads, and a
  // functional read of one is an error.
  bit        stuck_armed = 1'b0;
  int        stuck_address;
  int        stuck_bit;
  bit        stuck_value;
  int        stuck_reads = 0;

  // Netlists escape flattened names (\u_feature.u_sram...), and sign-off's
  // gate-level runs put u_ before every instance that they keep
  // (u_u_stripe0, u_u_feature), so the path is compared without backslashes
  // and spaces and with u_u_ read as u_.
  function automatic string plain_path(input string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ") continue;
      if (i + 3 < path.len() && path.substr(i, i + 3) == "u_u_") i += 2;
      result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string here;
    string request;
    string entry;
    string fields [4];
    int    field;
    here = $sformatf("%m");
    if ($value$plusargs("stuck=%s", request)) begin
      entry = "";
      for (int i = 0; i <= request.len() && !stuck_armed; i++) begin
        if (i < request.len() && request[i] != ",") begin
          entry = {entry, request.substr(i, i)};
          continue;
        end

        // one entry
        field = 0;
        foreach (fields[f]) fields[f] = "";
        for (int j = 0; j < entry.len(); j++) begin
          if (entry[j] == ":" && field < 3) field++;
          else fields[field] = {fields[field], entry.substr(j, j)};
        end
        entry = "";
        if (field != 3 || fields[0].len() == 0 || !contains(plain_path(here), fields[0])) continue;

        stuck_address = fields[1].atoi();
        stuck_bit = fields[2].atoi();
        stuck_value = fields[3].atoi() != 0;
        if (stuck_address >= WORDS || stuck_bit >= BITS) begin
          $error("%s: +stuck entry %s:%s:%s:%s is outside a %0d x %0d array", here, fields[0], fields[1],
                 fields[2], fields[3], WORDS, BITS);
          break;
        end
        stuck_armed = 1'b1;
        $display("%s: bit %0d of word %0d stuck at %0d", here, stuck_bit, stuck_address, stuck_value);
      end
    end
  end

  function automatic logic [BITS-1:0] cell_view(input int address, input logic [BITS-1:0] word);
    if (stuck_armed && address == stuck_address) word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // port
  wire port_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge port_clock) begin
    logic            enable;
    logic            write;
    logic            read;
    logic [AW-1:0]   address;
    logic [BITS-1:0] data;
    logic [BITS-1:0] mask;
    logic [BITS-1:0] word;

    if (A_BIST_EN) begin
      {enable, write, read} = {A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
      {address, data, mask} = {A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
    end else begin
      {enable, write, read} = {A_MEN, A_WEN, A_REN};
      {address, data, mask} = {A_ADDR, A_DIN, A_BM};
    end

    if (stuck_armed && !A_BIST_EN && enable && read && int'(address) == stuck_address) begin
      stuck_reads++;
      if (stuck_reads <= 3)
        $error("functional read of word %0d, whose bit %0d is stuck", stuck_address, stuck_bit);
    end

    if (enable && write) begin
      word = cell_view(int'(address), (array[address] & ~mask) | (data & mask));
      array[address] <= word;
      if (read) read_word <= word;
    end else if (enable && read) begin
      read_word <= cell_view(int'(address), array[address]);
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN, A_BM,
  output wire [63:0] A_DOUT,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN, A_BIST_BM
);
  tnr_sram_model #(.WORDS(512), .BITS(64)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN, A_BM,
  output wire [63:0] A_DOUT,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN, A_BIST_BM
);
  tnr_sram_model #(.WORDS(256), .BITS(64)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN, A_BM,
  output wire [15:0] A_DOUT,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN, A_BIST_BM
);
  tnr_sram_model #(.WORDS(256), .BITS(16)) u_array (.*);
endmodule
