// ------------------------------------------------------------------
// lockstep_tb.sv  Clean and mutated slice in lockstep
// ------------------------------------------------------------------

module lockstep_tb;

timeunit 1ns;
timeprecision 1ps;

localparam real CORE_PERIOD = 1.142857;
localparam real CFG_PERIOD  = 10.0;
localparam real CFG_PHASE   = 2.7;
localparam real SKEW        = 0.1;

// ==================================================================
// Clocks
// ==================================================================

logic core_clk   = 1'b0;
logic cfg_clk    = 1'b0;
logic core_rst_n = 1'b0;
logic cfg_rst_n  = 1'b0;

initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

initial begin
  #(CFG_PHASE);
  forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
end

// ==================================================================
// Slices
// ==================================================================

logic [63:0] s_axis_tdata  = '0;
logic        s_axis_tvalid = 1'b0;
logic        s_axis_tlast  = 1'b0;
logic        s_axis_tuser  = 1'b0;
logic        m_axis_tready = 1'b1;
logic        cfg_req       = 1'b0;
logic        cfg_we        = 1'b0;
logic [7:0]  cfg_addr      = '0;
logic [31:0] cfg_wdata     = '0;

// {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
//  cfg_ack, cfg_rdata, scan_out}
wire [76:0] clean_out;
wire [76:0] mutant_out;

`define SLICE(module_name, instance, out) \
  module_name instance ( \
    .core_clk (core_clk), .core_rst_n (core_rst_n), \
    .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid), \
    .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser), .s_axis_tready (out[76]), \
    .m_axis_tdata (out[75:44]), .m_axis_tvalid (out[43]), .m_axis_tlast (out[42]), \
    .m_axis_tuser (out[41]), .m_axis_tready (m_axis_tready), \
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n), .cfg_req (cfg_req), .cfg_we (cfg_we), \
    .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), .cfg_ack (out[40]), .cfg_rdata (out[39:8]), \
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (out[7:0]) \
  );

`SLICE(mvbf_slice, u_clean, clean_out)
`SLICE(mvbf_slice_mutant, u_mutant, mutant_out)

wire s_axis_tready = clean_out[76];
wire m_axis_tvalid = clean_out[43];
wire cfg_ack       = clean_out[40];

// ==================================================================
// Comparison
// ==================================================================

int cycles     = 0;
int mismatches = 0;
int pixels     = 0;
int beats      = 0;
int resets     = 0;
int apart      = 0;
int ce_apart   = 0;
int data_apart = 0;
int early      = 0;

always @(negedge core_clk, negedge cfg_clk) begin
  if (clean_out !== mutant_out) begin
    mismatches++;
    if (mismatches <= 5)
      $display("MISMATCH at %0t ps, core cycle %0d: clean %h mutant %h",
               $time, cycles, clean_out, mutant_out);
  end
end

always @(posedge core_clk) begin
  cycles++;
  if (m_axis_tvalid && m_axis_tready)
    pixels++;
end

// Cycles in which the mutation is at work inside the engine
always @(posedge core_clk)
  if (u_clean.u_engine.gate_enable !== u_mutant.u_engine.gate_enable
      || u_clean.u_engine.mac_write !== u_mutant.u_engine.mac_write)
    apart++;

// Cycles in which bank 3's SRAM enable and read data differ
always @(posedge core_clk) begin
  if (u_clean.g_bank[3].u_bank.u_sram.u_macro.ce_in !== u_mutant.g_bank[3].u_bank.u_sram.u_macro.ce_in)
    ce_apart++;
  if (u_clean.g_bank[3].u_bank.u_sram.u_macro.rd_out !== u_mutant.g_bank[3].u_bank.u_sram.u_macro.rd_out)
    data_apart++;
end

// The bank proof assumes that no even request reaches a bank in steps 1 to
// 10 of a pixel, so the clean slice is held to that here.
wire [7:0] early_request;

for (genvar bank = 0; bank < 8; bank++) begin : g_early
  assign early_request[bank] = u_clean.g_bank[bank].u_bank.rd_req_valid
      && !u_clean.g_bank[bank].u_bank.rd_req_odd && !u_clean.g_bank[bank].u_bank.rd_go
      && u_clean.g_bank[bank].u_bank.step_q >= 5'd1 && u_clean.g_bank[bank].u_bank.step_q <= 5'd10;
end

always @(posedge core_clk)
  if (|early_request)
    early++;

// ==================================================================
// Random source
// ==================================================================

logic [31:0] state = 32'h2545_f491;

function automatic int unsigned draw(input int unsigned range);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state % range;
endfunction

// ==================================================================
// Stimulus files
// ==================================================================

byte         kind[$];
logic [63:0] value[$];
logic [7:0]  address[$];
int          file_start[$];

task automatic load(input string path);
  int          file;
  string       line;
  string       word;
  logic [31:0] user, last, location;
  logic [63:0] data;

  file = $fopen(path, "r");
  if (file == 0) begin
    $display("LOCKSTEP ERROR: cannot open %s", path);
    $finish;
  end
  file_start.push_back(kind.size());
  while ($fgets(line, file) > 0) begin
    word = "";
    void'($sscanf(line, "%s", word));
    if (word == "B" && $sscanf(line, "%s %h %h %h", word, user, last, data) == 4) begin
      kind.push_back("B");
      address.push_back({6'd0, user[0], last[0]});
      value.push_back(data);
    end else if (word == "W" && $sscanf(line, "%s %h %h", word, location, data) == 3) begin
      kind.push_back("W");
      address.push_back(location[7:0]);
      value.push_back(data);
    end else if (word == "C") begin
      kind.push_back("W");
      address.push_back(8'h01);
      value.push_back(64'd1);
    end
  end
  $fclose(file);
endtask

// ==================================================================
// Drivers
// ==================================================================

task automatic register_write(input logic [7:0] location, input logic [31:0] data);
  @(posedge cfg_clk);
  #(SKEW);
  cfg_req   = 1'b1;
  cfg_we    = 1'b1;
  cfg_addr  = location;
  cfg_wdata = data;
  do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
  #(SKEW);
  cfg_req   = 1'b0;
endtask

task automatic beat(input logic [1:0] flags, input logic [63:0] data);
  @(posedge core_clk);
  #(SKEW);
  s_axis_tvalid = 1'b1;
  {s_axis_tuser, s_axis_tlast} = flags;
  s_axis_tdata = data;
  do @(posedge core_clk); while (s_axis_tready !== 1'b1);
  #(SKEW);
  s_axis_tvalid = 1'b0;
  beats++;
endtask

// One stimulus file from its start: its registers, then its beats with
// random gaps and, about once in 5000 beats, a flipped data bit.
task automatic play(input int first, input int next, input int flip_rate);
  int index;
  logic [63:0] data;

  for (index = first; index < next; index++) begin
    if (kind[index] == "W") begin
      register_write(address[index], value[index][31:0]);
    end else begin
      data = value[index];
      if (draw(100000) < flip_rate)
        data[draw(64)] ^= 1'b1;
      if (draw(8) == 0)
        repeat (1 + draw(4)) @(posedge core_clk);
      beat(address[index][1:0], data);
    end
  end
endtask

// ==================================================================
// Test
// ==================================================================

int    seed        = 1;
int    max_cycles  = 100000;
int    min_gap     = 1000;
int    max_gap     = 12000;
int    ready_low   = 20;
int    flip_rate   = 20;
string files       = "";
string name        = "mutant";

initial begin
  string path;
  int    start;
  int    file;

  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("cycles=%d", max_cycles));
  void'($value$plusargs("min_gap=%d", min_gap));
  void'($value$plusargs("max_gap=%d", max_gap));
  void'($value$plusargs("ready_low=%d", ready_low));
  void'($value$plusargs("flip_rate=%d", flip_rate));
  void'($value$plusargs("name=%s", name));
  state ^= seed * 32'h9e37_79b9;
  void'(draw(2));

  // Files are given as a comma list.
  if (!$value$plusargs("stim=%s", files)) begin
    $display("LOCKSTEP ERROR: no +stim= files");
    $finish;
  end
  start = 0;
  for (int position = 0; position <= files.len(); position++)
    if (position == files.len() || files[position] == ",") begin
      load(files.substr(start, position - 1));
      start = position + 1;
    end
  file_start.push_back(kind.size());

  repeat (8) @(posedge core_clk);
  #(CORE_PERIOD * 0.3) core_rst_n = 1'b1;
  repeat (2) @(posedge cfg_clk);
  #(SKEW) cfg_rst_n = 1'b1;

  fork
    // Stimulus files in random order
    forever begin
      file = draw(file_start.size() - 1);
      play(file_start[file], file_start[file + 1], flip_rate);
    end

    // Pixel stream ready
    forever begin
      @(posedge core_clk);
      #(SKEW) m_axis_tready = draw(100) >= ready_low;
    end

    // Core resets of one to three cycles at random times and phases
    forever begin
      real phase;
      int  width;

      repeat (min_gap + draw(max_gap - min_gap)) @(posedge core_clk);
      width = 1 + draw(3);
      phase = 0.05 + 0.9 * real'(draw(100)) / 100.0;
      #(CORE_PERIOD * phase) core_rst_n = 1'b0;
      repeat (width) @(posedge core_clk);
      #(CORE_PERIOD * phase) core_rst_n = 1'b1;
      resets++;
    end

    wait (cycles >= max_cycles);
  join_any

  $display("LOCKSTEP %s seed %0d: %0d core cycles, %0d beats, %0d pixels, %0d core resets, %0d engine cycles apart, %0d bank 3 enable cycles apart, %0d bank 3 read data cycles apart, %0d early requests, %0d mismatches",
           name, seed, cycles, beats, pixels, resets, apart, ce_apart, data_apart, early, mismatches);
  $finish;
end

endmodule
