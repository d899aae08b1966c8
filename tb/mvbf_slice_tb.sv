// ------------------------------------------------------------------
// mvbf_slice_tb.sv  Self-checking top-level testbench of the slice
// ------------------------------------------------------------------

module mvbf_slice_tb;

timeunit 1ns;
timeprecision 1ps;

`include "mvbf_params.vh"

// ==================================================================
// Constants
// ==================================================================

localparam real    CFG_PERIOD    = 10.0;
localparam real    CFG_PHASE     = 2.7;
localparam real    CORE_SKEW     = 0.1;
localparam real    CFG_SKEW      = 1.0;
localparam integer STALL_LIMIT   = 20000;
localparam integer QUIET_CYCLES  = 2000;
localparam integer ACK_TIMEOUT   = 100;
localparam integer EXTRA_CYCLES  = 500;
localparam integer STORM_BLOCKED = 1000;
localparam integer STORM_CAP     = 8000;
localparam integer STORM_RELEASE = 3000;
localparam integer STORM_IDLE    = 200;

localparam real    SWEEP_STEP    = 1.0;
localparam real    SWEEP_PAST    = 5.0;
localparam real    LONG_STEP     = 2.0;
localparam real    SHORT_RESET   = 2.6;
localparam real    LONG_RESET    = 120.0;
localparam real    ACK_STEP      = 0.25;
localparam integer ACK_STEPS     = 8;
localparam integer SWEEP_GAP     = 2;
localparam integer TIMING_RUNS   = 4;

localparam integer CLEAR_LEAD    = 2;
localparam integer CLEAR_STEPS   = 11;
localparam real    CLEAR_FIRST   = -13.0;
localparam real    CLEAR_STEP    = 5.0;
localparam real    FOUND_MARGIN  = 5.0;

localparam real    CANCEL_FIRST  = -21.0;
localparam real    CANCEL_STEP   = 5.0;
localparam integer CANCEL_FALLS  = 5;
localparam integer CANCEL_EARLY  = 1;
localparam integer CANCEL_LATE   = 4;

localparam real    FLIGHT_FIRST  = 8.0;
localparam real    FLIGHT_STEP   = 1.0;
localparam integer FLIGHT_FALLS  = 7;
localparam integer FLIGHT_STARTS = 3;
localparam integer FLIGHT_QUIET  = 8;
localparam real    CORE_ACCESS   = 13.0;

localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
localparam logic [7:0]  ADDR_STATUS      = 8'h02;
localparam logic [7:0]  ADDR_TILE_PIXELS = 8'h03;
localparam logic [7:0]  ADDR_Z0          = 8'h05;
localparam logic [7:0]  ADDR_X0          = 8'h07;
localparam logic [7:0]  ADDR_BAD_TILES   = 8'h0A;
localparam logic [7:0]  ADDR_COS7        = 8'h17;
localparam logic [7:0]  ADDR_SIN7        = 8'h27;
localparam logic [7:0]  ADDR_SIN9        = 8'h29;

localparam logic [31:0] OLD_VALUE        = 32'h0000_1111;
localparam logic [31:0] NEW_VALUE        = 32'h0000_7007;
localparam logic [31:0] HELD_VALUE       = 32'h0000_91AC;
localparam logic [63:0] BAD_HEADER       = 64'h0000_0000_0000_0020;

// ==================================================================
// Clocks and resets
// ==================================================================

real  core_period = 1.142857;
real  core_edge   = 0.0;
logic core_clk    = 1'b0;
logic cfg_clk     = 1'b0;
logic core_rst_n  = 1'b0;
logic cfg_rst_n   = 1'b0;

initial begin
  if (!$value$plusargs("period_ns=%f", core_period))
    core_period = 1.142857;
  forever begin
    #(core_period / 2.0);
    if (!core_clk)
      core_edge = $realtime;
    core_clk = ~core_clk;
  end
end

// The register-port clock starts off phase so that its edges walk
// across the core cycle (8.75 core cycles a period).
initial begin
  #(CFG_PHASE);
  forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
end

// ==================================================================
// Device under test
// ==================================================================

logic [63:0] s_axis_tdata  = '0;
logic        s_axis_tvalid = 1'b0;
logic        s_axis_tlast  = 1'b0;
logic        s_axis_tuser  = 1'b0;
wire         s_axis_tready;

wire  [31:0] m_axis_tdata;
wire         m_axis_tvalid;
wire         m_axis_tlast;
wire         m_axis_tuser;
logic        m_axis_tready = 1'b0;

logic        cfg_req       = 1'b0;
logic        cfg_we        = 1'b0;
logic [7:0]  cfg_addr      = '0;
logic [31:0] cfg_wdata     = '0;
wire         cfg_ack;
wire  [31:0] cfg_rdata;

logic        scan_en       = 1'b0;
logic        test_mode     = 1'b0;
logic [7:0]  scan_in       = '0;
wire  [7:0]  scan_out;

mvbf_slice dut (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tuser  (s_axis_tuser),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tuser  (m_axis_tuser),
  .cfg_clk       (cfg_clk),
  .cfg_rst_n     (cfg_rst_n),
  .cfg_req       (cfg_req),
  .cfg_we        (cfg_we),
  .cfg_addr      (cfg_addr),
  .cfg_wdata     (cfg_wdata),
  .cfg_ack       (cfg_ack),
  .cfg_rdata     (cfg_rdata),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// ==================================================================
// Run state
// ==================================================================

string test_name         = "";
string vector_name       = "";
int    seed              = 1;

int    gap_percent       = 0;
int    gap_max           = 1;
int    ready_low_percent = 0;
bit    storm             = 1'b0;
bit    measure_rate      = 1'b0;

bit    stim_done         = 1'b0;
bit    failed            = 1'b0;
int    core_cycle        = 0;
int    progress          = 0;
int    cycle_limit       = 0;

int    beats_sent        = 0;
int    beats_accepted    = 0;
int    accesses          = 0;
int    pixels_received   = 0;
int    pixels_compared   = 0;

// ==================================================================
// Failure and summary
// ==================================================================

function automatic void summary();
  $display("summary: test %s, %0d pixels compared, %0d beats, %0d register accesses, %0d core cycles",
           test_name, pixels_compared, beats_accepted, accesses, core_cycle);
endfunction

function automatic void fail(input string message);
  if (failed)
    return;
  failed = 1'b1;
  $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
  summary();
  $finish;
endfunction

// ==================================================================
// Random source
// ==================================================================

logic [31:0] stream_random = 32'h1;
logic [31:0] ready_random  = 32'h1;

function automatic logic [31:0] xorshift(input logic [31:0] state);
  logic [31:0] value = state;
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  return value;
endfunction

// ==================================================================
// Vectors
// ==================================================================

byte         stim_kind[$];
logic [63:0] stim_value[$];
logic [31:0] stim_arg[$];
int          stim_line[$];
int          stim_beats          = 0;
int          stim_registers      = 0;
int          stim_resets         = 0;

logic [33:0] expect_pixel[$];
int          epoch_first[$];
int          epoch_size[$];
int          expect_named_pixels = -1;
int          expect_named_beats  = -1;

function automatic void bad_line(input string path, input int number, input string line);
  fail($sformatf("%s line %0d not understood: %s", path, number, line));
endfunction

task automatic load_stim(input string path);
  int          file;
  int          number = 0;
  string       line;
  string       word;
  string       domain;
  logic [31:0] user;
  logic [31:0] last;
  logic [63:0] data;
  logic [31:0] address;
  int          count;
  int          stall;

  file = $fopen(path, "r");
  if (file == 0)
    fail($sformatf("cannot open %s", path));

  while ($fgets(line, file) > 0) begin
    number++;
    word = "";
    if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word[0] == "#")
      continue;
    if (word.len() != 1)
      bad_line(path, number, line);

    case (word[0])
      "B": begin
        if ($sscanf(line, "%s %h %h %h", word, user, last, data) != 4 || user > 1 || last > 1)
          bad_line(path, number, line);
        stim_kind.push_back("B");
        stim_arg.push_back({30'd0, user[0], last[0]});
        stim_value.push_back(data);
        stim_beats++;
      end
      "W", "R": begin
        if ($sscanf(line, "%s %h %h", word, address, data) != 3 || address > 255)
          bad_line(path, number, line);
        stim_kind.push_back(word[0]);
        stim_arg.push_back(address);
        stim_value.push_back({32'd0, data[31:0]});
        stim_registers++;
      end
      "C": begin
        stim_kind.push_back("C");
        stim_arg.push_back({24'd0, ADDR_CONTROL});
        stim_value.push_back(64'd1);
        stim_registers++;
      end
      "S": begin
        if ($sscanf(line, "%s %d", word, count) != 2 || count < 0)
          bad_line(path, number, line);
        stim_kind.push_back("S");
        stim_arg.push_back(count);
        stim_value.push_back(64'd0);
      end
      "X": begin
        // X core CYCLES [STALL]
        if ($sscanf(line, "%s %s %d %d", word, domain, count, stall) != 4) begin
          stall = 0;
          if ($sscanf(line, "%s %s %d", word, domain, count) != 3)
            bad_line(path, number, line);
        end
        if (domain != "core" || count < 1 || stall < 0)
          bad_line(path, number, line);
        stim_kind.push_back("X");
        stim_arg.push_back(count);
        stim_value.push_back(64'(stall));
        stim_resets++;
      end
      default:
        bad_line(path, number, line);
    endcase
    stim_line.push_back(number);
  end
  $fclose(file);
endtask

task automatic load_expect(input string path);
  int          file;
  int          number = 0;
  string       line;
  string       word;
  string       name;
  logic [31:0] user;
  logic [31:0] last;
  logic [31:0] data;
  int          value;

  file = $fopen(path, "r");
  if (file == 0)
    fail($sformatf("cannot open %s", path));

  epoch_first.push_back(0);
  epoch_size.push_back(0);

  while ($fgets(line, file) > 0) begin
    number++;
    word = "";
    if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word[0] == "#")
      continue;
    if (word.len() != 1)
      bad_line(path, number, line);

    case (word[0])
      "P": begin
        if ($sscanf(line, "%s %h %h %h", word, user, last, data) != 4 || user > 1 || last > 1)
          bad_line(path, number, line);
        expect_pixel.push_back({user[0], last[0], data});
        epoch_size[epoch_size.size() - 1]++;
      end
      "X": begin
        if ($sscanf(line, "%s %s", word, name) != 2 || name != "core")
          bad_line(path, number, line);
        epoch_first.push_back(expect_pixel.size());
        epoch_size.push_back(0);
      end
      "N": begin
        if ($sscanf(line, "%s %s", word, name) != 2)
          bad_line(path, number, line);
        if (name == "pixels" || name == "beats") begin
          if ($sscanf(line, "%s %s %d", word, name, value) != 3)
            bad_line(path, number, line);
          if (name == "pixels")
            expect_named_pixels = value;
          else
            expect_named_beats = value;
        end
      end
      default:
        bad_line(path, number, line);
    endcase
  end
  $fclose(file);
endtask

// ==================================================================
// Reset windows
// ==================================================================

// A held window covers the cycles in which the synchronized reset has
// acted on the domain's flops: from the third edge after the port falls
// up to the second edge after it rises.

int core_since_fall = 0;
int core_since_rise = 1000;
bit core_held       = 1'b0;
bit core_settled    = 1'b0;
bit core_reset_seen = 1'b0;

int cfg_since_fall  = 0;
int cfg_since_rise  = 1000;
bit cfg_held        = 1'b0;
bit cfg_reset_seen  = 1'b0;

always @(negedge core_rst_n) core_since_fall = 0;
always @(posedge core_rst_n) core_since_rise = 0;
always @(negedge cfg_rst_n)  cfg_since_fall  = 0;
always @(posedge cfg_rst_n)  cfg_since_rise  = 0;

// ==================================================================
// Core-domain monitor
// ==================================================================

int          epoch              = 0;
int          epoch_received     = 0;
int          first_pixel_cycle  = -1;
int          last_pixel_cycle   = -1;
int          rate_pixels        = 0;
int          header_count       = 0;
int          first_header_cycle = -1;
int          last_header_cycle  = -1;

logic        previous_valid     = 1'b0;
logic        previous_ready     = 1'b0;
logic [33:0] previous_beat      = '0;

always @(posedge core_clk) begin
  logic [33:0] got;
  logic [33:0] wanted;
  int          index;

  core_cycle++;

  // protocol at the ports
  if (core_reset_seen && (^{m_axis_tvalid, s_axis_tready}) === 1'bx)
    fail("m_axis_tvalid or s_axis_tready unknown after reset");

  if (core_held) begin
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high while the core reset is held");
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high while the core reset is held");
  end

  if (core_settled && previous_valid && !previous_ready) begin
    if (m_axis_tvalid !== 1'b1)
      fail("m_axis_tvalid fell before the beat was taken");
    else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== previous_beat)
      fail($sformatf("m_axis beat changed while stalled: %09h to %09h",
                     previous_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
  end

  // sample stream
  if (s_axis_tvalid && s_axis_tready === 1'b1) begin
    beats_accepted++;
    progress = core_cycle;
    if (s_axis_tuser && s_axis_tdata[3:0] == 4'd0) begin
      header_count++;
      if (first_header_cycle < 0)
        first_header_cycle = core_cycle;
      last_header_cycle = core_cycle;
    end
  end

  // pixel stream
  if (core_reset_seen && m_axis_tvalid === 1'b1 && m_axis_tready) begin
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    progress = core_cycle;
    pixels_received++;
    if (epoch_received >= epoch_size[epoch]) begin
      fail($sformatf("pixel %08h arrived after all %0d pixels expected in this part",
                     m_axis_tdata, epoch_size[epoch]));
    end else begin
      index  = epoch_first[epoch] + epoch_received;
      wanted = expect_pixel[index];
      if (got !== wanted)
        fail($sformatf("pixel %0d expected %0d %0d %08h got %0d %0d %08h", index,
                       wanted[33], wanted[32], wanted[31:0], got[33], got[32], got[31:0]));
      pixels_compared++;
      epoch_received++;
      if (first_pixel_cycle < 0)
        first_pixel_cycle = core_cycle;
      last_pixel_cycle = core_cycle;
      rate_pixels++;
    end
  end

  previous_valid = m_axis_tvalid;
  previous_ready = m_axis_tready;
  previous_beat  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

  // window for the next cycle
  core_since_fall++;
  core_since_rise++;
  core_held    = core_since_fall >= 3 && (!core_rst_n || core_since_rise <= 2);
  core_settled = core_rst_n && core_since_rise > 3;
  if (core_held)
    core_reset_seen = 1'b1;

  // watchdog
  if (cycle_limit > 0 && core_cycle > cycle_limit)
    fail($sformatf("run exceeded its limit of %0d core cycles", cycle_limit));
  if (core_cycle - progress > STALL_LIMIT)
    fail($sformatf("no beat, pixel or register access for %0d core cycles", STALL_LIMIT));
end

// The ready output must come from a register, so it may only move on a
// clock edge and never when the inputs change a skew later.
always @(s_axis_tready) begin
  if (core_reset_seen && $realtime != core_edge)
    fail("s_axis_tready changed between clock edges");
end

// ==================================================================
// Register-port monitor
// ==================================================================

logic previous_ack = 1'b0;

always @(posedge cfg_clk) begin
  if (cfg_reset_seen && (^cfg_ack) === 1'bx)
    fail("cfg_ack unknown after reset");

  if (cfg_held && cfg_ack !== 1'b0)
    fail("cfg_ack high while the register-port reset is held");

  if (cfg_reset_seen && cfg_ack === 1'b1) begin
    progress = core_cycle;
    if (previous_ack === 1'b1)
      fail("cfg_ack high for two cycles in a row");
    // The host drops its request with the reset port, so an acknowledge
    // may still show in the two cycles before the reset acts.
    if (cfg_req !== 1'b1 && cfg_since_fall > 3)
      fail("cfg_ack without a request");
  end
  previous_ack = cfg_ack;

  cfg_since_fall++;
  cfg_since_rise++;
  cfg_held = cfg_since_fall >= 3 && (!cfg_rst_n || cfg_since_rise <= 2);
  if (cfg_held)
    cfg_reset_seen = 1'b1;
end

// ==================================================================
// Pixel stream ready
// ==================================================================

int ready_hold      = 0;
int storm_state     = 0;
int storm_length    = 0;
int storm_blocked   = 0;
int storm_idle      = 0;
int storm_stretches = 0;
int storm_full      = 0;
int storm_longest   = 0;

// A reset item with a stall holds the ready low from before its reset
// until the reset pulse ends.
bit ready_stall = 1'b0;

always @(posedge core_clk) begin
  if (ready_stall) begin
    m_axis_tready <= 1'b0;
  end else if (storm) begin
    case (storm_state)
      0: begin
        m_axis_tready <= 1'b1;
        if (m_axis_tvalid === 1'b1 && s_axis_tvalid && core_settled) begin
          storm_state   = 1;
          storm_length  = 0;
          storm_blocked = 0;
          storm_idle    = 0;
        end
      end
      // stretch until the sample stream stalls
      1: begin
        m_axis_tready <= 1'b0;
        storm_length++;
        storm_blocked = (s_axis_tvalid && s_axis_tready !== 1'b1) ? storm_blocked + 1 : 0;
        storm_idle    = s_axis_tvalid ? 0 : storm_idle + 1;
        if (storm_blocked >= STORM_BLOCKED || storm_idle >= STORM_IDLE || storm_length >= STORM_CAP) begin
          storm_stretches++;
          if (storm_blocked >= STORM_BLOCKED)
            storm_full++;
          if (storm_length > storm_longest)
            storm_longest = storm_length;
          storm_state  = 2;
          storm_length = 0;
        end
      end
      default: begin
        m_axis_tready <= 1'b1;
        storm_length++;
        if (storm_length >= STORM_RELEASE && m_axis_tvalid === 1'b1 && s_axis_tvalid) begin
          storm_state   = 1;
          storm_length  = 0;
          storm_blocked = 0;
          storm_idle    = 0;
        end
      end
    endcase
  end else if (ready_low_percent == 0) begin
    m_axis_tready <= 1'b1;
  end else if (ready_hold > 0) begin
    ready_hold--;
  end else begin
    ready_random = xorshift(ready_random);
    m_axis_tready <= (ready_random % 100) >= ready_low_percent;
    ready_hold = (ready_random >> 8) % 6;
  end
end

// ==================================================================
// Sample stream driver
// ==================================================================

bit core_aligned = 1'b0;

// Inputs change a skew after the clock edge. Verilator commits a
// non-blocking assignment made by an initial process before the design's
// flops sample, so driving on the edge would move every input a cycle.
task automatic core_align();
  if (!core_aligned) begin
    @(posedge core_clk);
    #(CORE_SKEW);
    core_aligned = 1'b1;
  end
endtask

task automatic send_beat(input logic user, input logic last, input logic [63:0] data);
  int gap = 0;

  core_align();

  if (gap_percent > 0) begin
    stream_random = xorshift(stream_random);
    if ((stream_random % 100) < gap_percent)
      gap = 1 + (stream_random >> 8) % gap_max;
  end
  if (gap > 0) begin
    s_axis_tvalid = 1'b0;
    repeat (gap)
      @(posedge core_clk);
    #(CORE_SKEW);
  end

  s_axis_tvalid = 1'b1;
  s_axis_tuser  = user;
  s_axis_tlast  = last;
  s_axis_tdata  = data;
  @(posedge core_clk);
  while (s_axis_tready !== 1'b1)
    @(posedge core_clk);
  #(CORE_SKEW);
  s_axis_tvalid = 1'b0;
  beats_sent++;
endtask

// ==================================================================
// Register port driver
// ==================================================================

bit cfg_busy = 1'b0;

task automatic cfg_lock();
  while (cfg_busy)
    @(posedge cfg_clk);
  cfg_busy = 1'b1;
endtask

task automatic cfg_unlock();
  cfg_busy = 1'b0;
endtask

task automatic wait_ack(input string what);
  int waited = 0;

  do begin
    @(posedge cfg_clk);
    waited++;
    if (waited > ACK_TIMEOUT)
      fail($sformatf("no cfg_ack within %0d cycles for %s", ACK_TIMEOUT, what));
  end while (cfg_ack !== 1'b1);
  accesses++;
endtask

task automatic cfg_access(input logic write, input logic [7:0] address,
                          input logic [31:0] data, output logic [31:0] read_data);
  string what = $sformatf("%s of register 0x%02h", write ? "write" : "read", address);

  @(posedge cfg_clk);
  #(CFG_SKEW);
  cfg_req   = 1'b1;
  cfg_we    = write;
  cfg_addr  = address;
  cfg_wdata = data;
  wait_ack(what);
  read_data = cfg_rdata;
  #(CFG_SKEW);
  cfg_req   = 1'b0;
  if (write && read_data !== 32'd0)
    fail($sformatf("cfg_rdata %08h on a write of register 0x%02h", read_data, address));
endtask

task automatic register_write(input logic [7:0] address, input logic [31:0] data);
  logic [31:0] unused;
  cfg_access(1'b1, address, data, unused);
endtask

task automatic register_check(input logic [7:0] address, input logic [31:0] wanted,
                              input string where);
  logic [31:0] got;
  cfg_access(1'b0, address, 32'd0, got);
  if (got !== wanted)
    fail($sformatf("register 0x%02h read %08h, expected %08h (%s)", address, got, wanted, where));
endtask

// ==================================================================
// Register reset values
// ==================================================================

function automatic logic [31:0] reset_value(input logic [7:0] address);
  if (address >= 8'h10 && address <= 8'h1f)
    return 32'h0000_4000;
  case (address)
    8'h00:   return {24'h4D5601, 8'(SUBARRAY_LEN)};
    8'h03:   return 32'h0000_0040;
    8'h04:   return 32'h0000_0100;
    8'h06:   return 32'h0001_0000;
    default: return 32'h0000_0000;
  endcase
endfunction

task automatic check_reset_values(input string where);
  logic [7:0] address;

  for (int index = 0; index < 46; index++) begin
    if (index < 12)
      address = 8'(index);
    else if (index < 44)
      address = 8'(index + 4);
    else if (index == 44)
      address = 8'h30;
    else
      address = 8'hff;
    register_check(address, reset_value(address), where);
  end
endtask

// ==================================================================
// Core reset
// ==================================================================

task automatic core_reset_pulse(input int cycles);
  @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b0;
  repeat (cycles)
    @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b1;
  epoch++;
  epoch_received = 0;
  progress = core_cycle;
  core_aligned = 1'b0;
endtask

// The first read starts in the first register-port cycle after the
// synchronized reset ends.
task automatic after_core_reset();
  repeat (2)
    @(posedge core_clk);
  check_reset_values("after core reset");
endtask

// ==================================================================
// Stimulus player
// ==================================================================

// Every pixel of the tiles sent must leave without further input. The
// allowance is twice the pixel interval for each missing pixel plus the
// pipeline and one back-pressure stretch.
function automatic int drain_limit(input int missing);
  return 4000 + missing * PIXEL_CYCLES * 2 + (storm ? STORM_CAP : 0);
endfunction

task automatic wait_pixels(input int count);
  int quiet  = 0;
  int waited = 0;
  int limit;

  core_align();

  if (count > 0) begin
    limit = drain_limit(count - epoch_received);
    while (epoch_received < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d of %0d pixels arrived, %0d core cycles after the stimulus began waiting",
                       epoch_received, count, limit));
    end
  end else begin
    while (epoch_received < epoch_size[epoch] && quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      quiet = m_axis_tvalid === 1'b1 ? 0 : quiet + 1;
    end
  end
  core_aligned = 1'b0;
endtask

task automatic play_stim();
  bit          dropping = 1'b0;
  string       where;
  logic [31:0] arg;
  logic [63:0] value;

  for (int item = 0; item < stim_kind.size(); item++) begin
    where = $sformatf("stim line %0d", stim_line[item]);
    arg   = stim_arg[item];
    value = stim_value[item];
    case (stim_kind[item])
      "B": begin
        if (dropping && arg[1] && value[3:0] == 4'd0)
          dropping = 1'b0;
        if (!dropping)
          send_beat(arg[1], arg[0], value);
      end
      "W", "C": begin
        cfg_lock();
        register_write(arg[7:0], value[31:0]);
        cfg_unlock();
        core_aligned = 1'b0;
      end
      "R": begin
        cfg_lock();
        register_check(arg[7:0], value[31:0], where);
        cfg_unlock();
        core_aligned = 1'b0;
      end
      "S":
        wait_pixels(arg);
      "X": begin
        // Beats of the interrupted tile are dropped up to the next
        // angle 0 header. A stall holds m_axis_tready low for value core
        // cycles before the reset and through it, so the pixel stream
        // and the units behind it are full when the reset comes.
        cfg_lock();
        if (value > 0) begin
          ready_stall = 1'b1;
          repeat (value)
            @(posedge core_clk);
          progress = core_cycle;
        end
        core_reset_pulse(arg);
        ready_stall = 1'b0;
        after_core_reset();
        cfg_unlock();
        dropping = 1'b1;
      end
      default:
        fail($sformatf("unknown item at %s", where));
    endcase
  end
  stim_done = 1'b1;
endtask

// ==================================================================
// Drain
// ==================================================================

task automatic wait_drain();
  int limit  = drain_limit(epoch_size[epoch] - epoch_received);
  int waited = 0;

  while (epoch_received < epoch_size[epoch]) begin
    @(posedge core_clk);
    waited++;
    if (waited > limit)
      fail($sformatf("%0d of %0d pixels still missing %0d core cycles after the last beat",
                     epoch_size[epoch] - epoch_received, epoch_size[epoch], limit));
  end

  repeat (EXTRA_CYCLES)
    @(posedge core_clk);
endtask

// ==================================================================
// Register-port reset phases
// ==================================================================

// Each phase writes X0 and resets the register port a given number of
// cycles into the handshake. A phase starts only with no commit pending,
// because a pending commit would load the test value at the next frame
// start, and it restores X0 before releasing the port.
int cfg_phases_done     = 0;
int cfg_phases_complete = 0;
int cfg_phases_lost     = 0;
int cfg_phases_traffic  = 0;

task automatic cfg_lock_idle();
  logic [31:0] status;

  cfg_lock();
  cfg_access(1'b0, ADDR_STATUS, 32'd0, status);
  while (status[0]) begin
    cfg_unlock();
    repeat (20)
      @(posedge cfg_clk);
    cfg_lock();
    cfg_access(1'b0, ADDR_STATUS, 32'd0, status);
  end
endtask

task automatic cfg_reset_phase(input int phase, input logic [31:0] old_value);
  logic [31:0] new_value = ~old_value;
  logic [31:0] got;
  logic [31:0] unused;
  bit          acknowledged = 1'b0;
  int          width = 1 + (phase + 1) % 3;

  cfg_lock_idle();
  if (!stim_done && beats_accepted > 0)
    cfg_phases_traffic++;

  @(posedge cfg_clk);
  #(CFG_SKEW);
  cfg_req   = 1'b1;
  cfg_we    = 1'b1;
  cfg_addr  = ADDR_X0;
  cfg_wdata = new_value;
  repeat (phase + 1) begin
    @(posedge cfg_clk);
    if (cfg_ack === 1'b1 && cfg_req) begin
      acknowledged = 1'b1;
      accesses++;
      #(CFG_SKEW);
      cfg_req = 1'b0;
    end
  end

  #(CFG_PERIOD / 4.0);
  cfg_rst_n = 1'b0;
  cfg_req   = 1'b0;
  repeat (width)
    @(posedge cfg_clk);
  #(CFG_PERIOD / 4.0);
  cfg_rst_n = 1'b1;

  // request held from the first cycle after the reset ends
  @(posedge cfg_clk);
  cfg_access(1'b0, ADDR_X0, 32'd0, got);

  if (acknowledged && got !== new_value)
    fail($sformatf("phase %0d: acknowledged write of X0 lost, read %08h", phase, got));
  else if (got !== old_value && got !== new_value)
    fail($sformatf("phase %0d: X0 read %08h, neither %08h nor %08h", phase, got, old_value, new_value));

  if (got === new_value) begin
    cfg_phases_complete++;
    register_write(ADDR_X0, old_value);
  end else begin
    cfg_phases_lost++;
  end
  cfg_phases_done++;
  cfg_unlock();
endtask

task automatic cfg_reset_phases();
  logic [31:0] old_value;

  while (beats_accepted == 0)
    @(posedge core_clk);

  cfg_lock_idle();
  cfg_access(1'b0, ADDR_X0, 32'd0, old_value);
  cfg_unlock();

  // phase -1 resets the port before the request is sampled
  for (int phase = -1; phase < 14; phase++)
    cfg_reset_phase(phase, old_value);

  $display("register-port reset: %0d phases, %0d during traffic, %0d writes done, %0d not done",
           cfg_phases_done, cfg_phases_traffic, cfg_phases_complete, cfg_phases_lost);
endtask

// ==================================================================
// Access in flight across a core reset
// ==================================================================

task automatic core_reset_in_flight();
  logic [31:0] got;

  register_write(ADDR_Z0, 32'h1234_5678);

  // Raise the request and the reset together, so the request reaches
  // the core only after the reset has acted.
  @(posedge cfg_clk);
  #(CFG_SKEW);
  cfg_req    = 1'b1;
  cfg_we     = 1'b0;
  cfg_addr   = ADDR_Z0;
  core_rst_n = 1'b0;
  fork
    begin
      repeat (64)
        @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
    end
    begin
      wait_ack("read of Z0 across a core reset");
      got = cfg_rdata;
      if (core_rst_n !== 1'b1 || core_since_rise < 2)
        fail("read across a core reset acknowledged before the reset ended");
      #(CFG_SKEW);
      cfg_req = 1'b0;
    end
  join
  if (got !== reset_value(ADDR_Z0))
    fail($sformatf("read of Z0 across a core reset returned %08h, expected %08h",
                   got, reset_value(ADDR_Z0)));

  check_reset_values("after second core reset");
endtask

// ==================================================================
// Core reset swept across an access
// ==================================================================

// The core reset takes effect on the second core_clk edge after the
// port falls and ends on the second edge after it rises.
real sweep_request_time = 0.0;
real sweep_ack_time     = 0.0;
real sweep_fall_time    = 0.0;
real sweep_effect_time  = -1.0;
real sweep_end_time     = -1.0;
int  sweep_fall_edges   = 2;
int  sweep_rise_edges   = 2;
int  sweep_acks         = 0;
bit  sweep_active       = 1'b0;
int  sweep_steps        = 0;
int  sweep_failures     = 0;
int  sweep_shortfalls   = 0;

always @(posedge cfg_req) sweep_request_time = $realtime;

always @(posedge cfg_ack) begin
  sweep_ack_time = $realtime;
  if (sweep_active)
    sweep_acks++;
end

always @(negedge core_rst_n) begin
  sweep_fall_time  = $realtime;
  sweep_fall_edges = 0;
end

always @(posedge core_rst_n) sweep_rise_edges = 0;

always @(posedge core_clk) begin
  if (sweep_fall_edges < 2) begin
    sweep_fall_edges++;
    if (sweep_fall_edges == 2)
      sweep_effect_time = $realtime;
  end
  if (sweep_rise_edges < 2) begin
    sweep_rise_edges++;
    if (sweep_rise_edges == 2)
      sweep_end_time = $realtime;
  end
end

// A register-port reset may cut the pulse short, so the width is judged
// only in the sweep, which has none.
always @(negedge cfg_ack) begin
  if (sweep_active && ($realtime - sweep_ack_time < CFG_PERIOD - 0.001 ||
                       $realtime - sweep_ack_time > CFG_PERIOD + 0.001))
    fail($sformatf("cfg_ack high for %0.3f ns", $realtime - sweep_ack_time));
end

// A reset edge on a core_clk edge would leave the synchronizer's sample
// to the simulator's event order, so it is moved 10 ps later.
task automatic clear_core_edge();
  real since = $realtime - core_edge;

  if (since < 0.005 || since > core_period - 0.005)
    #(0.01);
endtask

// Undisturbed access time, over the four phases of cfg_clk to core_clk
task automatic access_time(output real longest);
  real taken;

  longest = 0.0;
  for (int index = 0; index < 2 * TIMING_RUNS; index++) begin
    repeat (1 + index % TIMING_RUNS)
      @(posedge cfg_clk);
    if (index < TIMING_RUNS)
      register_write(ADDR_SIN7, NEW_VALUE);
    else
      register_check(ADDR_SIN7, NEW_VALUE, "undisturbed read");
    taken = sweep_ack_time - sweep_request_time;
    $display("reset sweep: undisturbed %s %0.3f ns", index < TIMING_RUNS ? "write" : "read ", taken);
    if (taken > longest)
      longest = taken;
  end
  register_write(ADDR_SIN7, reset_value(ADDR_SIN7));
endtask

localparam integer SIDE_BEFORE = 0;
localparam integer SIDE_WINDOW = 1;
localparam integer SIDE_AFTER  = 2;

function automatic string side_name(input int side);
  case (side)
    SIDE_BEFORE: return "before";
    SIDE_WINDOW: return "window";
    default:     return "after ";
  endcase
endfunction

task automatic sweep_step(input bit write, input real offset, input real width, input real period,
                          output int side, output real fall, output real effect, output real ack,
                          output bit after_end);
  logic [7:0]  address = write ? ADDR_SIN7 : ADDR_SIN9;
  logic [31:0] held    = write ? OLD_VALUE : HELD_VALUE;
  logic [31:0] cleared = reset_value(address);
  logic [31:0] rdata;
  logic [31:0] readback;
  real         finish;
  real         window_open;
  real         window_close;
  int          acks;
  string       kind    = write ? "write" : "read ";
  string       problem = "";

  // old value, acknowledged
  register_write(address, held);
  repeat (SWEEP_GAP)
    @(posedge cfg_clk);

  // access with the reset at an offset from the request
  sweep_effect_time = -1.0;
  sweep_end_time    = -1.0;
  sweep_acks        = 0;
  sweep_active      = 1'b1;
  fork
    cfg_access(write, address, write ? NEW_VALUE : 32'd0, rdata);
    begin
      @(posedge cfg_req);
      #(offset);
      clear_core_edge();
      core_rst_n = 1'b0;
      #(width);
      clear_core_edge();
      core_rst_n = 1'b1;
    end
  join
  while (sweep_end_time < 0.0)
    @(posedge core_clk);
  repeat (SWEEP_GAP)
    @(posedge cfg_clk);
  sweep_active = 1'b0;
  acks = sweep_acks;

  fall   = sweep_fall_time - sweep_request_time;
  effect = sweep_effect_time - sweep_request_time;
  finish = sweep_end_time - sweep_request_time;
  ack    = sweep_ack_time - sweep_request_time;

  cfg_access(1'b0, address, 32'd0, readback);

  // The core sees the request fall two core_clk cycles after cfg_ack, and
  // the port sees the retry two cfg_clk cycles and one core_clk cycle after
  // the reset takes effect, so only acknowledges between the two can land
  // on either side of the reset.
  window_open  = effect - 2.0 * period;
  window_close = effect + 2.0 * CFG_PERIOD + period;
  after_end    = ack > finish;

  // outcome by where cfg_ack rose against the window
  if (ack < window_open) begin
    side = SIDE_BEFORE;
    if (write && readback !== cleared)
      problem = "write acknowledged before the window was not undone";
    else if (!write && rdata !== held)
      problem = "read acknowledged before the window did not return the old value";
  end else if (ack > window_close) begin
    side = SIDE_AFTER;
    if (ack <= finish)
      problem = "cfg_ack rose while the reset held, after the window";
    else if (write && readback !== NEW_VALUE)
      problem = "write acknowledged after the window was lost";
    else if (!write && rdata !== cleared)
      problem = "read acknowledged after the window did not return the reset value";
  end else begin
    side = SIDE_WINDOW;
    if (write && after_end && readback !== NEW_VALUE)
      problem = "write acknowledged in the window after the reset ended was lost";
    else if (write && readback !== NEW_VALUE && readback !== cleared)
      problem = "write in the window left neither the new nor the reset value";
    else if (!write && rdata !== held && rdata !== cleared)
      problem = "read in the window returned neither the old nor the reset value";
  end

  // writes acknowledged after the fall, on any side
  if (problem == "" && write && ack > fall && readback !== NEW_VALUE)
    problem = "write acknowledged after core_rst_n fell was lost";

  if (!write && readback !== cleared)
    problem = "register kept its value through the core reset";
  if (acks != 1)
    problem = $sformatf("%0d acknowledges for one access", acks);

  if (problem != "") begin
    problem = {", FAILED: ", problem};
    sweep_failures++;
  end
  sweep_steps++;
  $display("reset sweep: %s %5.1f ns reset at %6.2f ns, effect %6.2f, end %6.2f, window to %6.2f, cfg_ack %6.2f, fall to cfg_ack %6.2f, %s, cfg_rdata %08h, read back %08h%s",
           kind, width, fall, effect, finish, window_close, ack, ack - fall, side_name(side), rdata, readback, problem);
endtask

// Equal steps from the request to the end of the span, none longer than
// the limit, then fine steps over the 2 ns before the undisturbed cfg_ack.
// The reset takes effect one to two core_clk cycles after the fall, and a
// coarse step can miss a fall that has cfg_ack rise inside that gap.
task automatic sweep_offsets(input bit write, input real width, input real limit,
                             input real span, input real period, input real undisturbed);
  int    tally[3]      = '{0, 0, 0};
  int    failed        = sweep_failures;
  int    steps         = $rtoi(span / limit) + 1;
  int    early         = 0;
  int    late          = 0;
  int    after_fall    = 0;
  int    before_effect = 0;
  int    side;
  real   offset;
  real   fall;
  real   effect;
  real   ack;
  real   step;
  bit    after_end;
  string kind          = write ? "write" : "read";

  if (limit * (steps - 1) < span)
    steps++;
  step = span / (steps - 1);
  for (int index = 0; index < steps + ACK_STEPS; index++) begin
    if (index < steps)
      offset = step * index;
    else
      offset = undisturbed - ACK_STEP * (steps + ACK_STEPS - index);
    sweep_step(write, offset, width, period, side, fall, effect, ack, after_end);
    tally[side]++;
    if (side == SIDE_WINDOW && after_end)
      late++;
    if (effect < undisturbed - 3.0 * CFG_PERIOD)
      early++;
    if (ack > fall && !after_end) begin
      after_fall++;
      if (ack <= effect)
        before_effect++;
    end
  end

  $display("reset sweep: %s, %0.1f ns reset, %0d steps of %0.3f ns and %0d of %0.3f ns: %0d before, %0d window (%0d after the reset ended), %0d after, %0d early, %0d with cfg_ack after the fall in the reset (%0d before it took effect), %0d failed",
           kind, width, steps, step, ACK_STEPS, ACK_STEP, tally[SIDE_BEFORE], tally[SIDE_WINDOW], late,
           tally[SIDE_AFTER], early, after_fall, before_effect, sweep_failures - failed);

  // A sweep that misses either side of the window, or never has the reset
  // well ahead of the acknowledge, would pass a port that ignores it.
  if (tally[SIDE_BEFORE] == 0 || tally[SIDE_AFTER] == 0) begin
    $display("reset sweep: %s, %0.1f ns reset, FAILED: no step on one side of the window", kind, width);
    sweep_shortfalls++;
  end
  if (early == 0) begin
    $display("reset sweep: %s, %0.1f ns reset, FAILED: no reset taking effect over three cfg_clk cycles before the undisturbed cfg_ack",
             kind, width);
    sweep_shortfalls++;
  end

  // A write sweep with no cfg_ack between the fall and the end of the
  // reset, or none ahead of its effect, would pass a port that loses them.
  if (write && (after_fall == 0 || before_effect == 0)) begin
    $display("reset sweep: %s, %0.1f ns reset, FAILED: no cfg_ack after core_rst_n fell and before the reset %s",
             kind, width, after_fall == 0 ? "ended" : "took effect");
    sweep_shortfalls++;
  end
endtask

task automatic reset_sweep();
  real undisturbed;
  real span;
  real period;
  real edge_time;

  @(posedge core_clk);
  edge_time = $realtime;
  @(posedge core_clk);
  period = $realtime - edge_time;

  access_time(undisturbed);
  span = undisturbed + SWEEP_PAST;
  $display("reset sweep: undisturbed access at most %0.3f ns, core_clk period %0.3f ns, offsets up to %0.3f ns",
           undisturbed, period, span);

  sweep_offsets(1'b1, SHORT_RESET, SWEEP_STEP, span, period, undisturbed);
  sweep_offsets(1'b0, SHORT_RESET, SWEEP_STEP, span, period, undisturbed);
  sweep_offsets(1'b1, LONG_RESET,  LONG_STEP,  span, period, undisturbed);
  sweep_offsets(1'b0, LONG_RESET,  LONG_STEP,  span, period, undisturbed);

  $display("reset sweep: %0d steps, %0d failed, %0d sweeps short of coverage", sweep_steps, sweep_failures,
           sweep_shortfalls);
  if (sweep_failures > 0 || sweep_shortfalls > 0)
    fail($sformatf("reset sweep: %0d of %0d steps failed, %0d sweeps short of coverage",
                   sweep_failures, sweep_steps, sweep_shortfalls));

  port_reset_sweep(undisturbed);
  flight_reset_sweep(period, undisturbed);
endtask

// ==================================================================
// Register-port reset inside a core reset
// ==================================================================

real port_ack_times[$];
bit  port_active   = 1'b0;
int  port_steps    = 0;
int  port_failures = 0;
int  port_outside  = 0;
int  port_held     = 0;
int  port_early    = 0;

always @(posedge cfg_ack) begin
  if (port_active)
    port_ack_times.push_back($realtime);
end

// The write is acknowledged while the long core reset holds it, and the
// port reset then clears the held write, so the register must keep its
// reset value. COS7 is used because it resets to a nonzero value, so a
// write of zero cannot pass for the reset.
task automatic port_reset_step(input real offset, input int delay, input int width);
  logic [31:0] cleared   = reset_value(ADDR_COS7);
  logic [31:0] rdata;
  logic [31:0] readback;
  real         fall;
  real         effect;
  real         finish;
  real         ack       = -1.0;
  real         port_fall;
  real         port_effect;
  real         port_end;
  int          acks;
  int          port_acks = 0;
  bit          covered;
  string       problem   = "";

  // old value, acknowledged
  register_write(ADDR_COS7, OLD_VALUE);
  repeat (SWEEP_GAP)
    @(posedge cfg_clk);

  // write, core reset at an offset, port reset after cfg_ack
  sweep_effect_time = -1.0;
  sweep_end_time    = -1.0;
  port_ack_times.delete();
  port_active       = 1'b1;
  fork
    begin
      cfg_access(1'b1, ADDR_COS7, NEW_VALUE, rdata);
      repeat (delay)
        @(posedge cfg_clk);
      #(CFG_PERIOD / 4.0);
      cfg_rst_n = 1'b0;
      port_fall = $realtime;
      repeat (2)
        @(posedge cfg_clk);
      port_effect = $realtime;
      repeat (width - 2)
        @(posedge cfg_clk);
      #(CFG_PERIOD / 4.0);
      cfg_rst_n = 1'b1;
      repeat (2)
        @(posedge cfg_clk);
      port_end = $realtime;
    end
    begin
      @(posedge cfg_req);
      #(offset);
      clear_core_edge();
      core_rst_n = 1'b0;
      #(LONG_RESET);
      clear_core_edge();
      core_rst_n = 1'b1;
    end
  join
  while (sweep_end_time < 0.0)
    @(posedge core_clk);
  repeat (SWEEP_GAP)
    @(posedge cfg_clk);
  port_active = 1'b0;

  // times from the request
  acks = port_ack_times.size();
  foreach (port_ack_times[index])
    if (port_ack_times[index] >= port_fall && port_ack_times[index] <= port_end)
      port_acks++;
  if (acks > 0)
    ack = port_ack_times[0] - sweep_request_time;
  fall        = sweep_fall_time - sweep_request_time;
  effect      = sweep_effect_time - sweep_request_time;
  finish      = sweep_end_time - sweep_request_time;
  port_fall   = port_fall - sweep_request_time;
  port_effect = port_effect - sweep_request_time;
  port_end    = port_end - sweep_request_time;

  cfg_access(1'b0, ADDR_COS7, 32'd0, readback);

  // The case needs cfg_ack inside the core reset and the port reset
  // acting two cfg_clk cycles or more before the core reset ends.
  covered = ack > fall && ack < finish && port_effect <= finish - 2.0 * CFG_PERIOD;
  if (covered && ack >= effect)
    port_held++;
  else if (covered)
    port_early++;

  if (acks != 1)
    problem = $sformatf("%0d acknowledges for one write", acks);
  else if (port_acks > 0)
    problem = "cfg_ack during the register-port reset";
  else if (!covered)
    problem = "cfg_ack or port reset outside the case";
  else if (readback !== cleared)
    problem = $sformatf("write applied after the port reset, expected %08h", cleared);

  if (!covered)
    port_outside++;
  if (problem != "") begin
    problem = {", FAILED: ", problem};
    port_failures++;
  end
  port_steps++;
  $display("port reset sweep: core reset at %6.2f ns, effect %6.2f, end %6.2f, cfg_ack %6.2f, port reset %6.2f to %6.2f, effect %6.2f (%5.2f before the end), read back %08h%s",
           fall, effect, finish, ack, port_fall, port_end, port_effect, finish - port_effect, readback, problem);
endtask

// The core reset falls from 21 ns to 1 ns ahead of the undisturbed
// cfg_ack. Each fall is run with the port reset one and four cycles after
// the write returns.
task automatic port_reset_sweep(input real undisturbed);
  real offset;

  for (int index = 0; index < 2 * CANCEL_FALLS; index++) begin
    offset = undisturbed + CANCEL_FIRST + CANCEL_STEP * (index / 2);
    port_reset_step(offset, index % 2 == 0 ? CANCEL_EARLY : CANCEL_LATE, 2 + (index / 2) % 2);
  end

  $display("port reset sweep: %0d steps, %0d with cfg_ack while the core reset held, %0d with cfg_ack before it took effect, %0d outside the case, %0d failed",
           port_steps, port_held, port_early, port_outside, port_failures);
  if (port_failures > 0)
    fail($sformatf("port reset sweep: %0d of %0d steps failed", port_failures, port_steps));
  if (port_held == 0)
    fail("port reset sweep: no cfg_ack while the core reset held");
endtask

// ==================================================================
// Register-port reset on a write in flight
// ==================================================================

real flight_ack_times[$];
bit  flight_active    = 1'b0;
int  flight_steps     = 0;
int  flight_failures  = 0;
int  flight_performed = 0;
int  flight_hit       = 0;
int  flight_acked     = 0;

always @(posedge cfg_ack) begin
  if (flight_active)
    flight_ack_times.push_back($realtime);
end

// No port shows when the core performs the write, so the step compares
// the request plus the undisturbed core access time (CORE_ACCESS) with
// the effect of the core reset, and calls it near within one core_clk
// period of that estimate.
function automatic string flight_side(input real effect, input real period);
  if (effect > CORE_ACCESS + period)
    return "before";
  else if (effect < CORE_ACCESS - period)
    return "after ";
  return "near  ";
endfunction

// A one-edge port reset hits a write of COS7 while a long core reset
// holds, and the host drops the write with it and reads COS7 from the
// first cycle after the port reset. The write is undone by the core
// reset or never applied, and its repeat is cancelled, so both reads
// must return the reset value.
task automatic flight_reset_step(input real offset, input int start, input real period,
                                 input real undisturbed);
  logic [31:0] cleared    = reset_value(ADDR_COS7);
  logic [31:0] rdata;
  logic [31:0] readback;
  real         request;
  real         fall;
  real         effect;
  real         finish;
  real         port_fall;
  real         port_effect;
  real         port_end;
  real         read_ack;
  real         write_ack;
  int          write_acks = 0;
  int          port_acks  = 0;
  int          read_acks  = 0;
  bit          low_in_reset;
  string       side;
  string       note       = "";
  string       problem    = "";

  // old value, acknowledged
  register_write(ADDR_COS7, OLD_VALUE);
  repeat (SWEEP_GAP)
    @(posedge cfg_clk);

  // write, then the core reset and the port reset
  sweep_effect_time = -1.0;
  sweep_end_time    = -1.0;
  flight_ack_times.delete();
  flight_active     = 1'b1;
  @(posedge cfg_clk);
  #(CFG_SKEW);
  cfg_req   = 1'b1;
  cfg_we    = 1'b1;
  cfg_addr  = ADDR_COS7;
  cfg_wdata = NEW_VALUE;
  request   = $realtime;
  fork
    begin
      #(offset);
      clear_core_edge();
      core_rst_n = 1'b0;
      #(LONG_RESET);
      clear_core_edge();
      core_rst_n = 1'b1;
    end
    begin
      repeat (start)
        @(posedge cfg_clk);
      #(CFG_PERIOD / 4.0);
      cfg_rst_n = 1'b0;
      cfg_req   = 1'b0;
      port_fall = $realtime;
      @(posedge cfg_clk);
      #(CFG_PERIOD / 4.0);
      cfg_rst_n = 1'b1;
      @(posedge cfg_clk);
      port_effect = $realtime;
      #(CFG_SKEW);
      low_in_reset = cfg_ack === 1'b0;
      @(posedge cfg_clk);
      port_end = $realtime;

      // read held from the first cycle after the port reset
      #(CFG_SKEW);
      cfg_req  = 1'b1;
      cfg_we   = 1'b0;
      cfg_addr = ADDR_COS7;
      wait_ack("read of COS7 after a port reset in flight");
      read_ack = $realtime;
      rdata    = cfg_rdata;

      // An acknowledge inside the core reset stops the run here, ahead of
      // the second access that the held request can then start.
      if (sweep_end_time < 0.0)
        fail($sformatf("port reset in flight: read of COS7 acknowledged %0.2f ns after the write's cfg_req, before the core reset ended (core reset at %0.2f ns, port reset at %0.2f ns), cfg_rdata %08h",
                       read_ack - request, sweep_fall_time - request, port_fall - request, rdata));
      #(CFG_SKEW);
      cfg_req  = 1'b0;
    end
  join
  while (sweep_end_time < 0.0)
    @(posedge core_clk);
  repeat (FLIGHT_QUIET)
    @(posedge cfg_clk);
  flight_active = 1'b0;

  // acknowledges by phase
  foreach (flight_ack_times[index]) begin
    if (flight_ack_times[index] < port_effect) begin
      write_acks++;
      write_ack = flight_ack_times[index] - request;
    end else if (flight_ack_times[index] <= port_end) begin
      port_acks++;
    end else begin
      read_acks++;
    end
  end

  // times from the request
  fall        = sweep_fall_time - request;
  effect      = sweep_effect_time - request;
  finish      = sweep_end_time - request;
  port_fall   = port_fall - request;
  port_effect = port_effect - request;
  port_end    = port_end - request;
  read_ack    = read_ack - request;
  side        = flight_side(effect, period);

  cfg_access(1'b0, ADDR_COS7, 32'd0, readback);

  // checks
  if (write_acks > 1)
    problem = $sformatf("%0d acknowledges for the write", write_acks);
  else if (port_acks > 0 || !low_in_reset)
    problem = "cfg_ack during the register-port reset";
  else if (read_acks != 1)
    problem = $sformatf("%0d acknowledges for the read", read_acks);
  else if (rdata !== cleared)
    problem = $sformatf("read returned %08h, expected %08h", rdata, cleared);
  else if (readback !== cleared)
    problem = $sformatf("second read returned %08h, expected %08h", readback, cleared);
  else if (port_effect > finish - 2.0 * CFG_PERIOD)
    problem = "port reset took effect too late to cancel a repeat";

  // coverage
  if (side == "before") begin
    flight_performed++;
    if (port_effect <= undisturbed - CFG_PERIOD)
      flight_hit++;
  end
  if (write_acks > 0) begin
    flight_acked++;
    note = $sformatf(", write cfg_ack %6.2f before the port reset took effect", write_ack);
  end

  if (problem != "") begin
    problem = {", FAILED: ", problem};
    flight_failures++;
  end
  flight_steps++;
  $display("port reset in flight: core reset at %6.2f ns, effect %6.2f, end %6.2f, core write %s it, port reset %6.2f, effect %6.2f, end %6.2f, read cfg_ack %6.2f, cfg_rdata %08h, read back %08h%s%s",
           fall, effect, finish, side, port_fall, port_effect, port_end, read_ack, rdata, readback, note,
           problem);
endtask

// The core reset falls 8 to 14 ns after cfg_req, around the undisturbed
// core access, and the port reset falls a quarter period after the first,
// second or third cfg_clk edge after cfg_req. Only the first start has the
// port reset act a cycle ahead of the undisturbed cfg_ack.
task automatic flight_reset_sweep(input real period, input real undisturbed);
  for (int index = 0; index < FLIGHT_FALLS * FLIGHT_STARTS; index++)
    flight_reset_step(FLIGHT_FIRST + FLIGHT_STEP * (index / FLIGHT_STARTS),
                      1 + index % FLIGHT_STARTS, period, undisturbed);

  $display("port reset in flight: %0d steps, core access estimated %0.1f ns after cfg_req, %0d with the core write before the core reset took effect, %0d of them with the port reset acting a cycle before the undisturbed cfg_ack, %0d with a write cfg_ack, %0d failed",
           flight_steps, CORE_ACCESS, flight_performed, flight_hit, flight_acked, flight_failures);
  if (flight_failures > 0)
    fail($sformatf("port reset in flight: %0d of %0d steps failed", flight_failures, flight_steps));
  if (flight_hit == 0)
    fail("port reset in flight: no step with the core write before the core reset and the port reset a cycle before cfg_ack");
endtask

// ==================================================================
// Clear swept across a bad tile
// ==================================================================

real clear_seen_time = 0.0;
bit  clear_request_q = 1'b0;

// first cfg_clk edge that samples a new request
always @(posedge cfg_clk) begin
  if (cfg_req && !clear_request_q)
    clear_seen_time = $realtime;
  clear_request_q = cfg_req;
end

int clear_steps    = 0;
int clear_failures = 0;

// An angle 0 header with s_axis_tlast high is a bad tile of one beat.
task automatic send_bad_tile(input real delay, output real handshake);
  expect_pixel.push_back({1'b1, 1'b0, 32'd0});
  epoch_size[epoch]++;

  #(delay);
  @(posedge core_clk);
  #(CORE_SKEW);
  s_axis_tvalid = 1'b1;
  s_axis_tuser  = 1'b1;
  s_axis_tlast  = 1'b1;
  s_axis_tdata  = BAD_HEADER;
  @(posedge core_clk);
  while (s_axis_tready !== 1'b1)
    @(posedge core_clk);
  handshake = $realtime;
  #(CORE_SKEW);
  s_axis_tvalid = 1'b0;
  s_axis_tlast  = 1'b0;
  beats_sent++;
endtask

// A bad tile counts as found by FOUND_MARGIN after its beat's handshake,
// about twice the two core_clk cycles the packer takes. The after side
// needs no margin, because no error is found before its beat.
task automatic clear_step(input bit counter, input real offset, output int side);
  logic [7:0]  address = counter ? ADDR_BAD_TILES : ADDR_STATUS;
  logic [31:0] got;
  real         handshake;
  real         beat;
  real         latest;
  real         ack;
  bit          kept;
  string       problem = "";

  // A step starts as the previous access returns, a skew after a cfg_clk
  // edge, and raises its request CLEAR_LEAD periods later. The lead lets
  // the port go idle, which the bound on the access time assumes.
  fork
    begin
      repeat (CLEAR_LEAD - 1)
        @(posedge cfg_clk);
      register_write(address, counter ? 32'd0 : 32'h2);
    end
    send_bad_tile(CLEAR_LEAD * CFG_PERIOD + offset - core_period, handshake);
  join

  // side of the access
  beat   = handshake - sweep_request_time;
  latest = clear_seen_time + 2.0 * CFG_PERIOD - sweep_request_time;
  ack    = sweep_ack_time - sweep_request_time;
  if (beat + FOUND_MARGIN < 0.0)
    side = SIDE_BEFORE;
  else if (beat > latest)
    side = SIDE_AFTER;
  else
    side = SIDE_WINDOW;

  // Either outcome is allowed in the window, so only the sides are read.
  if (side != SIDE_WINDOW) begin
    while ($realtime < handshake + FOUND_MARGIN)
      @(posedge cfg_clk);
    cfg_access(1'b0, address, 32'd0, got);
    kept = counter ? got != 32'd0 : got[1];
    if (side == SIDE_BEFORE && kept)
      problem = "bad tile found before the request survived the clear";
    else if (side == SIDE_AFTER && !kept)
      problem = "bad tile found after the access was cleared";
    else if (counter && got > 32'd1)
      problem = $sformatf("one bad tile counted %0d times", got);
  end

  if (problem != "") begin
    problem = {", FAILED: ", problem};
    clear_failures++;
  end
  clear_steps++;
  $display("clear sweep: %s beat at %6.2f ns, access by %5.2f, cfg_ack %5.2f, %s%s%s",
           counter ? "BAD_TILES" : "STATUS   ", beat, latest, ack, side_name(side),
           side == SIDE_WINDOW ? "" : $sformatf(", read %08h", got), problem);
endtask

task automatic clear_sweep();
  int tally[3] = '{0, 0, 0};
  int side;

  // one pixel a tile, loaded at the first bad tile's frame start
  register_write(ADDR_TILE_PIXELS, 32'd1);
  register_write(ADDR_CONTROL, 32'd1);

  for (int index = 0; index < CLEAR_STEPS; index++) begin
    clear_step(index % 2 == 1, CLEAR_FIRST + CLEAR_STEP * index, side);
    tally[side]++;
  end

  $display("clear sweep: %0d steps of %0.1f ns: %0d before, %0d window, %0d after, %0d failed",
           clear_steps, CLEAR_STEP, tally[SIDE_BEFORE], tally[SIDE_WINDOW], tally[SIDE_AFTER],
           clear_failures);
  if (clear_failures > 0)
    fail($sformatf("clear sweep: %0d of %0d steps failed", clear_failures, clear_steps));
  if (tally[SIDE_BEFORE] == 0 || tally[SIDE_AFTER] == 0)
    fail("clear sweep: no step on one side of the window");
endtask

// ==================================================================
// Main sequence
// ==================================================================

initial begin
  string path;
  string prefix;

  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  void'($value$plusargs("seed=%d", seed));
  vector_name = test_name;

  // run profiles
  if (test_name == "workload" || test_name == "bound") begin
    measure_rate = 1'b1;
  end else if (test_name == "backpressure") begin
    gap_percent       = 30;
    gap_max           = 4;
    ready_low_percent = 40;
  end else if (test_name == "core_reset") begin
    gap_percent       = 10;
    gap_max           = 3;
    ready_low_percent = 20;
  end else if (test_name == "cfg_reset") begin
    vector_name       = "workload";
  end else if (test_name == "config_change") begin
    gap_percent       = 10;
    gap_max           = 2;
  end else if (test_name == "malformed") begin
    gap_percent       = 10;
    gap_max           = 3;
    ready_low_percent = 25;
  end else if (test_name == "malformed_storm") begin
    storm             = 1'b1;
  end else if (test_name != "loading" && test_name != "delay_range" && test_name != "drain"
               && test_name != "reset_sweep") begin
    fail($sformatf("unknown test %s", test_name));
  end

  stream_random = xorshift(32'h9E37_79B9 ^ seed);
  ready_random  = xorshift(32'h7F4A_7C15 ^ (seed << 7));

  // The sweep sends no samples and expects no pixels.
  if (test_name == "reset_sweep") begin
    epoch_first.push_back(0);
    epoch_size.push_back(0);
  end else begin
    path = {"tests/cases/", vector_name, ".stim"};
    load_stim(path);
    path = {"tests/cases/", vector_name, ".expect"};
    load_expect(path);
  end

  if (epoch_size.size() != stim_resets + 1)
    fail($sformatf("%0d core resets in the stimulus but %0d in the expectation",
                   stim_resets, epoch_size.size() - 1));
  if (expect_named_pixels >= 0 && expect_named_pixels != expect_pixel.size())
    fail($sformatf("expectation names %0d pixels but lists %0d",
                   expect_named_pixels, expect_pixel.size()));
  if (expect_named_beats >= 0 && expect_named_beats != stim_beats)
    fail($sformatf("expectation names %0d beats but the stimulus has %0d",
                   expect_named_beats, stim_beats));

  cycle_limit = 100000 + 8 * stim_beats + 4 * PIXEL_CYCLES * expect_pixel.size()
              + 400 * stim_registers + 6000 * stim_resets
              + (test_name == "cfg_reset" ? 20000 : 0) + (test_name == "core_reset" ? 20000 : 0);

  $display("bench: test %s, vectors %s, seed %0d, core period %0.6f ns, SUBARRAY_LEN %0d",
           test_name, vector_name, seed, core_period, SUBARRAY_LEN);
  $display("bench: %0d beats, %0d register items, %0d pixels expected",
           stim_beats, stim_registers, expect_pixel.size());

  // initial reset
  repeat (10)
    @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b1;
  @(posedge cfg_clk);
  @(posedge cfg_clk);
  #(CFG_PERIOD / 4.0);
  cfg_rst_n = 1'b1;
  repeat (2)
    @(posedge cfg_clk);
  progress = core_cycle;

  // traffic
  if (test_name == "cfg_reset") begin
    fork
      play_stim();
      cfg_reset_phases();
    join
  end else if (test_name == "reset_sweep") begin
    reset_sweep();
  end else begin
    play_stim();
  end
  if (test_name == "malformed")
    clear_sweep();
  wait_drain();

  if (test_name == "core_reset")
    core_reset_in_flight();

  if (storm)
    $display("storm: %0d stretches of m_axis_tready low, %0d reached the sample stream, longest %0d cycles",
             storm_stretches, storm_full, storm_longest);

  // rate from the first pixel on, so tile and column changes count
  if (measure_rate) begin
    prefix = test_name == "workload" ? "" : "bound_";
    if (rate_pixels < 2)
      fail("too few pixels to measure the rate");
    $display("FIGURE %scycles_per_pixel %0.3f", prefix,
             real'(last_pixel_cycle - first_pixel_cycle) / real'(rate_pixels - 1));
    if (header_count >= 2)
      $display("FIGURE %stile_cycles %0.1f", prefix,
               real'(last_header_cycle - first_header_cycle) / real'(header_count - 1));
    if (test_name == "workload")
      $display("FIGURE subarray_length %0d", SUBARRAY_LEN);
  end
  $display("FIGURE cycles %0d", core_cycle);

  if (!failed) begin
    summary();
    $display("BENCH PASS");
  end
  $finish;
end

endmodule
