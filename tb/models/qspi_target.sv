// Behavioural QSPI target for the host model loopback

module qspi_target #(
  parameter real DRAIN_NS = 3000.0,
  parameter real BUSY_NS  = 1000.0,
  parameter real RESET_NS = 2000.0
) (
  input  wire        sclk,
  input  wire        cs_n,
  inout  wire  [3:0] io,
  input  wire        reset_n,
  input  wire [31:0] frame_starts,
  output logic       rdy,
  output logic       irq_n,
  output int         restarts
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam MAX_NIBBLES = 65536;

  // Register file with the few registers the host model relies on
  logic [31:0] regs [0:65535];
  logic [2:0]  list_state = 3'd0;
  logic [31:0] swaps = '0;
  logic        irq_pending = 1'b0;

  assign irq_n = ~irq_pending;

  // RDY drops for a while after every data burst and every reset
  realtime busy_until = 0.0;
  logic    in_reset = 1'b0;

  initial rdy = 1'b0;

  always begin
    #10;
    rdy = !in_reset && reset_n === 1'b1 && $realtime >= busy_until;
  end

  // Timing seen on the pins
  realtime cs_fall_time;
  realtime last_rise_time;
  realtime last_fall_time;
  realtime cs_rise_time = -1.0;
  real     min_setup_ns = 1.0e9;
  real     min_hold_ns = 1.0e9;
  real     min_high_ns = 1.0e9;
  real     min_sclk_ns = 1.0e9;
  int      bursts_while_busy = 0;
  int      transfers = 0;

  // Transaction log
  string log_lines [0:4095];
  int    log_count = 0;

  initial begin
    for (int a = 0; a < 65536; a++)
      regs[a] = '0;
    restarts = 0;
  end

  task automatic log_line(input string text);
    if (log_count < 4096)
      log_lines[log_count] = text;
    log_count++;
  endtask

  // Frame starts from the testbench
  int starts_seen = 0;

  always @(frame_starts) begin
    while (starts_seen < frame_starts) begin
      starts_seen++;
      irq_pending = 1'b1;
      if (list_state == 3'd4) begin
        list_state = 3'd0;
        swaps++;
      end
    end
  end

  // Pin reset clears the registers and restarts the frames
  always @(negedge reset_n) begin
    for (int a = 0; a < 65536; a++)
      regs[a] = '0;
    list_state = 3'd0;
    swaps = '0;
    irq_pending = 1'b0;
  end

  always @(posedge reset_n) begin
    log_line("pin_reset");
    in_reset = 1'b1;
    #(RESET_NS);
    in_reset = 1'b0;
    restarts++;
  end

  // Shift register
  logic [3:0] nibbles [0:MAX_NIBBLES-1];
  int         count;
  logic [3:0] io_out;
  logic       io_oe = 1'b0;
  bit         reading = 1'b0;
  logic [31:0] read_word;

  assign io = io_oe ? io_out : 4'bzzzz;

  bit selected = 1'b0;

  always @(negedge cs_n) begin
    selected = 1'b1;
    count = 0;
    reading = 1'b0;
    cs_fall_time = $realtime;
    if (cs_rise_time >= 0.0 && $realtime - cs_rise_time < min_high_ns)
      min_high_ns = $realtime - cs_rise_time;
    transfers++;
    if (!rdy)
      bursts_while_busy++;
  end

  always @(posedge sclk) begin
    if (cs_n === 1'b0) begin
      if (count == 0 && $realtime - cs_fall_time < min_setup_ns)
        min_setup_ns = $realtime - cs_fall_time;
      if (count > 0 && $realtime - last_rise_time < min_sclk_ns)
        min_sclk_ns = $realtime - last_rise_time;
      last_rise_time = $realtime;
      if (count < MAX_NIBBLES)
        nibbles[count] = io;
      count++;
      if (count == 6 && {nibbles[0], nibbles[1]} == 8'h0B) begin
        reading = 1'b1;
        read_word = read_register(16'(value_of(2, 4)));
      end
    end
  end

  always @(negedge sclk)
    last_fall_time = $realtime;

  // Drive each read nibble after the rising edge before the one at which the
  // host samples it, from the 16th dummy clock on
  always @(posedge sclk) begin
    if (cs_n === 1'b0 && reading) begin
      #3;
      if (count >= 22 && count < 30) begin
        io_out = read_word[4 * (29 - count) +: 4];
        io_oe = 1'b1;
      end else if (count >= 30) begin
        io_oe = 1'b0;
      end
    end
  end

  function automatic logic [63:0] value_of(input int first, input int digits);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < digits; i++)
      value = {value[59:0], nibbles[first + i]};
    return value;
  endfunction

  function automatic logic [31:0] read_register(input logic [15:0] address);
    case (address)
      16'h0001: return {29'b0, list_state};
      16'h0006: return {31'b0, irq_pending};
      16'h0009: return swaps;
      default:  return regs[address];
    endcase
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    case (address)
      16'h0006: if (value[0]) irq_pending = 1'b0;
      16'h000B: begin
        busy_until = $realtime + RESET_NS;
        if (value[3])
          restart_later();
      end
      default:  regs[address] = value;
    endcase
  endtask

  task automatic restart_later();
    fork
      begin
        #(RESET_NS);
        restarts++;
      end
    join_none
  endtask

  task automatic drain_later();
    fork
      begin
        #(DRAIN_NS);
        if (list_state == 3'd3)
          list_state = 3'd4;
      end
    join_none
  endtask

  // Decode the transfer when CS_N rises
  always @(posedge cs_n) begin
    io_oe = 1'b0;
    if (selected)
      decode_transfer();
    selected = 1'b0;
  end

  task automatic decode_transfer();
    logic [7:0] command;
    string      text;
    int         words;
    cs_rise_time = $realtime;
    if (count > 0 && $realtime - last_fall_time < min_hold_ns)
      min_hold_ns = $realtime - last_fall_time;
    command = 8'(value_of(0, 2));
    if (count < 2) begin
      text = $sformatf("framing_error %0d", count);
    end else begin
      case (command)
        8'h02: begin
          words = (count - 6) / 8;
          if (count < 14 || (count - 6) % 8 != 0) begin
            text = $sformatf("framing_error %h %0d", command, count);
          end else begin
            text = $sformatf("reg_write %h", 16'(value_of(2, 4)));
            for (int i = 0; i < words; i++) begin
              text = {text, $sformatf(" %h", 32'(value_of(6 + 8 * i, 8)))};
              write_register(16'(value_of(2, 4) + i), 32'(value_of(6 + 8 * i, 8)));
            end
          end
        end
        8'h0B: begin
          if (count != 30)
            text = $sformatf("framing_error %h %0d", command, count);
          else
            text = $sformatf("reg_read %h", 16'(value_of(2, 4)));
        end
        8'h10, 8'h12: begin
          if (count != 2) begin
            text = $sformatf("framing_error %h %0d", command, count);
          end else if (command == 8'h10) begin
            text = "list_start";
            list_state = 3'd1;
          end else begin
            text = "list_end";
            list_state = 3'd3;
            drain_later();
          end
        end
        8'h11: begin
          words = (count - 2) / 8;
          if (count < 10 || (count - 2) % 8 != 0 || words > 64) begin
            text = $sformatf("framing_error %h %0d", command, count);
          end else begin
            text = "list_data";
            for (int i = 0; i < words; i++)
              text = {text, $sformatf(" %h", 32'(value_of(2 + 8 * i, 8)))};
          end
          busy_until = $realtime + BUSY_NS;
        end
        8'h20: begin
          words = (count - 8) / 16;
          if (count < 24 || (count - 8) % 16 != 0 || words > 32) begin
            text = $sformatf("framing_error %h %0d", command, count);
          end else begin
            text = $sformatf("tex_data %h", 24'(value_of(2, 6)));
            for (int i = 0; i < words; i++)
              text = {text, $sformatf(" %h", value_of(8 + 16 * i, 16))};
          end
          busy_until = $realtime + BUSY_NS;
        end
        default: text = $sformatf("framing_error %h %0d", command, count);
      endcase
    end
    log_line(text);
  endtask

endmodule
