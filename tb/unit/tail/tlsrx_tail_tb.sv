// Unit test of the tail unit with a real hash engine and a plaintext buffer model, on generated records

module tlsrx_tail_tb;

  localparam int TAIL_CYCLES_256 = 459;
  localparam int TAIL_CYCLES_1   = 571;
  localparam int MAX_BLOCKS      = 1151;
  localparam int LAST_BLOCK_READ = 19;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic               sha256;
  logic [10:0]        blocks;
  logic [15:0]        data_length;
  logic               range_ok;
  logic [7:0]         pad_byte;
  logic [63:0]        seq;
  logic [23:0]        type_version;
  logic [255:0]       inner_state;
  logic [255:0]       outer_state;
  logic [255:0]       bulk_state;
  logic signed [11:0] first_candidate;
  logic               read_request;
  logic [10:0]        read_block;
  logic [127:0]       read_data;
  logic               hash_start;
  logic               hash_sha256;
  logic [255:0]       hash_state_in;
  logic [31:0]        hash_word;
  logic               hash_busy;
  logic               hash_done;
  logic [255:0]       hash_state_out;
  logic               done;
  logic               ok;

  tlsrx_tail dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .sha256          (sha256),
    .blocks          (blocks),
    .data_length     (data_length),
    .range_ok        (range_ok),
    .pad_byte        (pad_byte),
    .seq             (seq),
    .type_version    (type_version),
    .inner_state     (inner_state),
    .outer_state     (outer_state),
    .bulk_state      (bulk_state),
    .first_candidate (first_candidate),
    .read_request    (read_request),
    .read_block      (read_block),
    .read_data       (read_data),
    .hash_start      (hash_start),
    .hash_sha256     (hash_sha256),
    .hash_state_in   (hash_state_in),
    .hash_word       (hash_word),
    .hash_done       (hash_done),
    .hash_state_out  (hash_state_out),
    .done            (done),
    .ok              (ok)
  );

  tlsrx_hash_core engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (hash_start),
    .sha256    (hash_sha256),
    .state_in  (hash_state_in),
    .word      (hash_word),
    .busy      (hash_busy),
    .done      (hash_done),
    .state_out (hash_state_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Plaintext buffer: data two cycles after the request, noise when nothing was asked for
  logic [127:0] plaintext [MAX_BLOCKS];
  logic [127:0] read_stage;
  logic         read_stage_valid;
  logic         read_data_valid;
  logic [127:0] read_data_reg;
  int           lowest_allowed;
  int           bad_reads;
  int           early_reads;
  int           since_start;

  // The last block is never read before cycle 19 after start
  always_ff @(posedge clk) begin
    since_start <= start ? 1 : since_start + 1;
    if (read_request && int'(read_block) == int'(blocks) - 1 && (start || since_start < LAST_BLOCK_READ)) begin
      early_reads <= early_reads + 1;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_valid <= read_request;
    read_data_valid  <= read_stage_valid;
    read_data_reg    <= read_stage;
    if (read_request) begin
      if (int'(read_block) >= int'(blocks) || int'(read_block) < lowest_allowed) begin
        bad_reads <= bad_reads + 1;
        read_stage <= 'x;
      end else begin
        read_stage <= plaintext[read_block];
      end
    end else begin
      read_stage <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  assign read_data = read_data_reg;

  int passed = 0;
  int failed = 0;

  task automatic drive_noise();
    sha256          = 1'($urandom);
    blocks          = 11'($urandom);
    data_length     = 16'($urandom);
    range_ok        = 1'($urandom);
    pad_byte        = 8'($urandom);
    seq             = {$urandom, $urandom};
    type_version    = 24'($urandom);
    inner_state     = {8{$urandom}};
    outer_state     = {8{$urandom}};
    bulk_state      = {8{$urandom}};
    first_candidate = 12'($urandom);
  endtask

  initial begin
    string        path;
    string        line;
    string        kind;
    int           file;
    int           fields;
    int           number;
    int           mode;
    int           count;
    int           length;
    int           in_range;
    int           pad;
    int           candidate;
    int           expected;
    int           cycles;
    int           limit;
    int           done_cycles [2];
    bit           case_failed;
    logic [63:0]  given_seq;
    logic [23:0]  given_type_version;
    logic [255:0] given_inner;
    logic [255:0] given_outer;
    logic [255:0] given_bulk;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give the vector file as +vectors=PATH");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    bad_reads      = 0;
    early_reads    = 0;
    lowest_allowed = 0;
    done_cycles    = '{-1, -1};
    rst_n          = 1'b0;
    start          = 1'b0;
    drive_noise();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    number = 0;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 8 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "case %d %d %d %d %d %h %h %h %h %h %d %d %s", mode, count, length, in_range, pad,
                       given_seq, given_type_version, given_inner, given_outer, given_bulk, candidate, expected,
                       kind);
      if (fields != 13) begin
        $fatal(1, "bad case line: %s", line);
      end
      for (int i = 0; i < count; i++) begin
        if ($fgets(line, file) == 0 || $sscanf(line, "%h", plaintext[i]) != 1) begin
          $fatal(1, "case %0d: short plaintext", number + 1);
        end
      end
      number++;
      case_failed = 1'b0;

      // Idle or back to back with the last done
      repeat ($urandom_range(2, 0)) @(negedge clk);

      sha256          = mode[0];
      blocks          = 11'(count);
      data_length     = 16'(length);
      range_ok        = in_range[0];
      pad_byte        = 8'(pad);
      seq             = given_seq;
      type_version    = given_type_version;
      inner_state     = given_inner;
      outer_state     = given_outer;
      bulk_state      = given_bulk;
      first_candidate = 12'(candidate);
      lowest_allowed  = (candidate > 0) ? 4 * candidate - 1 : 0;
      start           = 1'b1;
      @(negedge clk);
      start      = 1'b0;
      bulk_state = {8{$urandom}};

      limit  = (mode != 0) ? TAIL_CYCLES_256 : TAIL_CYCLES_1;
      cycles = 1;
      while (!done && cycles < limit + 50) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles != limit) begin
        $display("case %0d (%s, n %0d, pad %0d): done after %0d cycles, expected %0d", number, kind, count, pad,
                 cycles, limit);
        case_failed = 1'b1;
      end
      if (done_cycles[mode] < 0) begin
        done_cycles[mode] = cycles;
      end else if (done_cycles[mode] != cycles) begin
        case_failed = 1'b1;
      end
      if (ok !== expected[0]) begin
        $display("case %0d (%s, sha256 %0d, n %0d, pad %0d): ok %b, expected %0d", number, kind, mode, count, pad,
                 ok, expected);
        case_failed = 1'b1;
      end
      if (bad_reads != 0) begin
        $display("case %0d: %0d reads outside blocks %0d to n - 1", number, bad_reads, lowest_allowed);
        bad_reads   = 0;
        case_failed = 1'b1;
      end
      if (early_reads != 0) begin
        $display("case %0d: block n - 1 read before cycle %0d", number, LAST_BLOCK_READ);
        early_reads = 0;
        case_failed = 1'b1;
      end

      if (case_failed) begin
        failed++;
      end else begin
        passed++;
      end
      drive_noise();
    end
    $fclose(file);

    @(negedge clk);
    if (done) begin
      $display("done longer than one cycle");
      failed++;
    end

    $display("FIGURE tail_cycles_sha256 %0d", done_cycles[1]);
    $display("FIGURE tail_cycles_sha1 %0d", done_cycles[0]);
    $display("tail: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tail unit test failed");
    end
    $finish;
  end

endmodule
