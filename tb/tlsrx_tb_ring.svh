// Ring master and the check of every frame that leaves the node

localparam int NODE = 5;
localparam int REG_ID = 8'h00;
localparam int REG_CONTROL = 8'h04;
localparam int REG_INVALIDATE = 8'h08;
localparam int REG_STATUS = 8'h0C;
localparam int REG_SNAPSHOT = 8'h10;
localparam int REG_RECORDS_GOOD = 8'h20;
localparam int REG_RECORDS_BAD = 8'h24;
localparam int REG_PROTOCOL_ERRORS = 8'h28;
localparam int REG_CACHE_MISSES = 8'h2C;

localparam logic [31:0] RING_ID = 32'h7C5A_0001;

logic [47:0] ring_send_queue [$];
int          ring_send_tags [$];
int          ring_previous_tag = 0;
logic [31:0] ring_tag_data [int];
int          ring_driven_tag = 0;
int          ring_next_tag = 1;
bit          ring_previous_valid = 1'b0;
logic [47:0] ring_previous_frame = '0;
bit          ring_previous_live = 1'b0;
int          ring_responses = 0;
int          ring_passed = 0;
logic [31:0] ring_read_data = '0;
real         ring_response_time = 0.0;

function automatic bit register_listed(input int address);
  return address == REG_ID || address == REG_CONTROL || address == REG_INVALIDATE || address == REG_STATUS
         || address == REG_SNAPSHOT || address == REG_RECORDS_GOOD || address == REG_RECORDS_BAD
         || address == REG_PROTOCOL_ERRORS || address == REG_CACHE_MISSES;
endfunction

function automatic logic [47:0] ring_frame(input bit response, input bit write, input int node, input int address,
                                           input logic [31:0] data);
  return {response, write, node[5:0], address[7:0], data};
endfunction

always @(posedge ring_clk) begin : ring_master
  logic [47:0] frame;
  bit for_node;

  // The frame that the node took at the previous edge leaves now, or nothing
  if (ring_reset_done_once) begin
    if (ring_previous_live && ring_previous_valid) begin
      frame = ring_previous_frame;
      for_node = !frame[47] && int'(frame[45:40]) == NODE;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring frame %h did not leave the node one cycle later", frame));
      end
      if (for_node) begin
        if (ring_out_data[47:32] !== {1'b1, frame[46:32]}) begin
          fail($sformatf("ring response %h does not answer request %h", ring_out_data, frame));
        end
        if (frame[46] && ring_out_data[31:0] !== frame[31:0]) begin
          fail($sformatf("ring write response %h does not carry the write data of %h", ring_out_data, frame));
        end
        if ($isunknown(ring_out_data)) begin
          fail($sformatf("ring response %h holds unknown bits", ring_out_data));
        end
        if (!frame[46] && int'(frame[39:32]) == REG_ID && ring_out_data[31:0] !== RING_ID) begin
          fail($sformatf("ring read of ID gives %h", ring_out_data[31:0]));
        end
        if (!frame[46] && !register_listed(int'(frame[39:32])) && ring_out_data[31:0] !== 32'h0) begin
          fail($sformatf("ring read of unlisted address %h gives %h", frame[39:32], ring_out_data[31:0]));
        end
        ring_read_data = ring_out_data[31:0];
        if (ring_previous_tag != 0) begin
          ring_tag_data[ring_previous_tag] = ring_out_data[31:0];
        end
        ring_response_time = $realtime;
        ring_responses++;
      end else begin
        if (ring_out_data !== frame) begin
          fail($sformatf("ring frame %h passed as %h", frame, ring_out_data));
        end
        ring_passed++;
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring frame %h leaves the node with none to answer", ring_out_data));
    end
  end
  ring_previous_valid = ring_in_valid;
  ring_previous_frame = ring_in_data;
  ring_previous_tag = ring_driven_tag;
  ring_previous_live = ring_sync1 && ring_sync2;

  // Next frame, one a cycle
  if (ring_send_queue.size() != 0) begin
    ring_in_valid <= 1'b1;
    ring_in_data <= ring_send_queue.pop_front();
    ring_driven_tag = ring_send_tags.pop_front();
  end else begin
    ring_in_valid <= 1'b0;
    ring_in_data <= {random_draw(4), random_draw(4)};
    ring_driven_tag = 0;
  end
end

// Frames that nobody waits for carry tag 0
task automatic ring_push(input logic [47:0] frame);
  ring_send_queue.push_back(frame);
  ring_send_tags.push_back(0);
endtask

task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                           output logic [31:0] read_data);
  int tag;
  tag = ring_next_tag;
  ring_next_tag++;
  ring_send_queue.push_back(ring_frame(1'b0, write, NODE, address, data));
  ring_send_tags.push_back(tag);
  while (!ring_tag_data.exists(tag)) begin
    @(posedge ring_clk);
  end
  read_data = ring_tag_data[tag];
  ring_tag_data.delete(tag);
endtask

task automatic ring_write(input int address, input logic [31:0] data);
  logic [31:0] ignored;
  ring_access(1'b1, address, data, ignored);
endtask

task automatic ring_read(input int address, output logic [31:0] data);
  ring_access(1'b0, address, 32'h0, data);
endtask

task automatic ring_expect(input int address, input logic [31:0] expected, input string name);
  logic [31:0] data;
  ring_read(address, data);
  if (data !== expected) begin
    fail($sformatf("ring register %s reads %h, expected %h", name, data, expected));
  end
endtask

// Poll STATUS until the given bits are clear
task automatic ring_wait_clear(input logic [31:0] mask, input int limit, input string what);
  logic [31:0] status;
  int polls;
  polls = 0;
  ring_read(REG_STATUS, status);
  while ((status & mask) != 0) begin
    polls++;
    if (polls > limit) begin
      fail($sformatf("%s: STATUS %h still busy after %0d reads", what, status, limit));
    end
    ring_read(REG_STATUS, status);
  end
endtask

// Poll STATUS until the core reports idle
task automatic ring_wait_idle();
  logic [31:0] status;
  int polls;
  polls = 0;
  ring_read(REG_STATUS, status);
  while (status[2] !== 1'b1) begin
    polls++;
    if (polls > 400) begin
      fail($sformatf("STATUS %h: the core is not idle after %0d reads", status, polls));
    end
    ring_read(REG_STATUS, status);
  end
endtask

task automatic ring_snapshot();
  ring_write(REG_SNAPSHOT, 32'h1);
  ring_wait_clear(32'h2, 200, "snapshot");
endtask

// The counters against the bench's own counts since the last core reset
task automatic ring_check_counters();
  ring_snapshot();
  ring_expect(REG_RECORDS_GOOD, epoch_good, "RECORDS_GOOD");
  ring_expect(REG_RECORDS_BAD, epoch_bad, "RECORDS_BAD");
  ring_expect(REG_PROTOCOL_ERRORS, expected_protocol_errors, "PROTOCOL_ERRORS");
  ring_expect(REG_CACHE_MISSES, epoch_fetches, "CACHE_MISSES");
  $display("tlsrx_tb: counters agree: good %0d, bad %0d, protocol errors %0d, misses %0d", epoch_good, epoch_bad,
           expected_protocol_errors, epoch_fetches);
endtask

task automatic ring_invalidate(input int conn, input bit all);
  ring_write(REG_INVALIDATE, {all, 15'h0, conn[15:0]});
  ring_wait_clear(32'h1, 400, "invalidate");
endtask
