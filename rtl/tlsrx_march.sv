// March C- engine for COUNT single-port SRAMs of 256 words, all driven together.
// It issues one operation a cycle, w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0,
// with a solid data background, so a run is 2,560 operations. Each read is checked in two
// registered steps, a mismatch bit for every 16-bit group and then the memory's fail bit.
module tlsrx_march #(
  parameter int WIDTH = 64,
  parameter int COUNT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   active,
  output logic                   done,
  output logic [COUNT-1:0]       fail,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [WIDTH-1:0]       mem_wdata,
  input  logic [COUNT*WIDTH-1:0] mem_rdata
);

  localparam int GROUPS = WIDTH / 16;

  logic [2:0]              element;
  logic                    second;
  logic [7:0]              address;
  logic                    read_now;
  logic                    paired;
  logic                    descending;
  logic                    element_end;
  logic                    last_operation;
  logic                    check_read;
  logic                    check_value;
  logic                    check_last;
  logic [COUNT*GROUPS-1:0] group_mismatch;
  logic                    group_valid;
  logic                    group_last;

  // Element decode
  assign paired         = (element != 3'd0) && (element != 3'd5);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign read_now       = (element == 3'd5) || (paired && !second);
  assign element_end    = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = (element == 3'd5) && element_end;

  // Operation sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      address <= 8'd0;
    end else if (!active) begin
      if (start) begin
        active  <= 1'b1;
        element <= 3'd0;
        second  <= 1'b0;
        address <= 8'd0;
      end
    end else if (paired && !second) begin
      second <= 1'b1;
    end else if (last_operation) begin
      active <= 1'b0;
    end else if (element_end) begin
      element <= element + 3'd1;
      second  <= 1'b0;
      address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end else begin
      second  <= 1'b0;
      address <= descending ? address - 8'd1 : address + 8'd1;
    end
  end

  // Memory port
  assign mem_ce    = active;
  assign mem_we    = !read_now;
  assign mem_addr  = address;
  assign mem_wdata = {WIDTH{(element == 3'd1) || (element == 3'd3)}};

  // Read data arrives in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_read <= active && read_now;
      check_last <= active && last_operation;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= (element == 3'd2) || (element == 3'd4);
  end

  // Group compare
  for (genvar k = 0; k < COUNT; k++) begin : g_memory
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        group_mismatch[k*GROUPS+g] <= check_read && (mem_rdata[k*WIDTH+g*16 +: 16] != {16{check_value}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= check_read;
      group_last  <= check_last;
    end
  end

  // Fail bits and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (start && !active) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      for (int k = 0; k < COUNT; k++) begin
        if (group_valid && (group_mismatch[k*GROUPS +: GROUPS] != '0)) begin
          fail[k] <= 1'b1;
        end
      end
      if (group_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
