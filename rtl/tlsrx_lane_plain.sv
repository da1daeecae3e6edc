// Plaintext buffer port. One access a cycle reaches both SRAM halves: the tail's reads first, since the tail never
// waits, then the cipher's write, the bulk feeder and egress. The free pointer trails every reader, so a block is
// overwritten only when nothing can still read it.

module tlsrx_lane_plain (
  input  logic          clk,
  input  logic          rst_n,

  // tail unit
  input  logic          tail_read_request,
  input  logic [10:0]   tail_read_block,
  output logic [127:0]  tail_read_data,
  input  logic [11:0]   tail_base,
  input  logic [10:0]   tail_blocks,
  input  logic [127:0]  last_plain,

  // cipher
  input  logic          write_valid,
  input  logic [7:0]    write_address,
  input  logic [127:0]  write_data,
  output logic          write_grant,

  // bulk feeder and egress, data in the cycle after the grant
  input  logic          bulk_read_request,
  input  logic [7:0]    bulk_read_address,
  output logic          bulk_read_grant,
  input  logic          egress_read_request,
  input  logic [7:0]    egress_read_address,
  output logic          egress_read_grant,
  output logic [127:0]  read_data,

  // SRAM halves side by side
  output logic          ram_ce,
  output logic          ram_we,
  output logic [7:0]    ram_address,
  output logic [127:0]  ram_write_data,
  input  logic [127:0]  ram_read_data,

  // buffer pointers
  input  logic [11:0]   egress_pointer,
  input  logic [11:0]   bulk_pointer,
  input  logic [11:0]   tail_pointer,
  output logic [11:0]   written_pointer,
  output logic [11:0]   free_pointer
);

  logic         tail_request;
  logic [10:0]  tail_block;
  logic [7:0]   tail_address;
  logic         tail_bypass;
  logic         tail_bypass_data;

  // Tail read request, registered, then sent in the next cycle to the record's base plus the block

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_request <= 1'b0;
    end else begin
      tail_request <= tail_read_request;
    end
  end

  // Block n-1 comes from the cipher's register, since Pn may still be on its way into the SRAMs
  always_ff @(posedge clk) begin
    tail_block <= tail_read_block;
    tail_bypass_data <= tail_bypass;
  end

  assign tail_address = tail_base[7:0] + tail_block[7:0];
  assign tail_bypass = tail_block == tail_blocks - 11'd1;

  assign tail_read_data = tail_bypass_data ? last_plain : ram_read_data;
  assign read_data = ram_read_data;

  // Priority
  assign write_grant = write_valid && !tail_request;
  assign bulk_read_grant = bulk_read_request && !tail_request && !write_valid;
  assign egress_read_grant = egress_read_request && !tail_request && !write_valid && !bulk_read_request;

  assign ram_ce = tail_request || write_valid || bulk_read_request || egress_read_request;
  assign ram_we = write_grant;
  assign ram_write_data = write_data;

  always_comb begin
    if (tail_request) begin
      ram_address = tail_address;
    end else if (write_valid) begin
      ram_address = write_address;
    end else if (bulk_read_request) begin
      ram_address = bulk_read_address;
    end else begin
      ram_address = egress_read_address;
    end
  end

  // Written and free pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_pointer <= 12'd0;
      free_pointer <= 12'd0;
    end else begin
      if (write_grant) begin
        written_pointer <= written_pointer + 12'd1;
      end
      if (free_pointer != written_pointer && free_pointer != egress_pointer && free_pointer != bulk_pointer
          && free_pointer != tail_pointer) begin
        free_pointer <= free_pointer + 12'd1;
      end
    end
  end

endmodule
