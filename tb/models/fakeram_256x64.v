// Behavioural fakeram_256x64 with one injectable stuck-at bit
module fakeram_256x64 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   localparam NAME_BYTES = 256;

   reg [BITS-1:0]         mem [0:WORD_DEPTH-1];
   reg                    fault_armed;
   reg [ADDR_WIDTH-1:0]   fault_addr;
   reg [BITS-1:0]         fault_mask;
   reg                    fault_value;
   reg                    corrupt_reported;
   reg [8*NAME_BYTES-1:0] wanted_path;
   reg [8*NAME_BYTES-1:0] own_path;
   integer                addr_arg;
   integer                bit_arg;
   integer                value_arg;
   integer                j;

   // Keep the characters of a path that name the hierarchy, with '.' as separator.
   // Netlists write flattened names with '/' or as escaped identifiers.
   function [8*NAME_BYTES-1:0] clean_path;
      input [8*NAME_BYTES-1:0] raw;
      integer i;
      integer k;
      reg [7:0] c;
      begin
         clean_path = 0;
         k = 0;
         for (i = 0; i < NAME_BYTES; i = i + 1) begin
            c = raw[8*i +: 8];
            if (c != 8'h00 && c != "\\" && c != " ") begin
               clean_path[8*k +: 8] = (c == "/") ? "." : c;
               k = k + 1;
            end
         end
      end
   endfunction

   function integer path_length;
      input [8*NAME_BYTES-1:0] text;
      integer i;
      begin
         path_length = 0;
         for (i = 0; i < NAME_BYTES; i = i + 1)
            if (text[8*i +: 8] != 8'h00)
               path_length = i + 1;
      end
   endfunction

   // True when the path ends in one of the suffixes, which are separated by ':', at a hierarchy boundary. A
   // flattened netlist may spell an instance's name another way, and the plusarg then gives both spellings.
   function ends_with_any;
      input [8*NAME_BYTES-1:0] path;
      input [8*NAME_BYTES-1:0] suffixes;
      reg   [8*NAME_BYTES-1:0] suffix;
      integer i;
      reg   [7:0] c;
      begin
         ends_with_any = 1'b0;
         suffix        = 0;
         for (i = NAME_BYTES - 1; i >= -1; i = i - 1) begin
            c = (i >= 0) ? suffixes[8*i +: 8] : ":";
            if (c == ":") begin
               if (suffix != 0 && ends_with(path, clean_path(suffix)))
                  ends_with_any = 1'b1;
               suffix = 0;
            end else if (c != 8'h00) begin
               suffix = {suffix[8*NAME_BYTES-9:0], c};
            end
         end
      end
   endfunction

   // True when the path ends in the suffix at a hierarchy boundary
   function ends_with;
      input [8*NAME_BYTES-1:0] path;
      input [8*NAME_BYTES-1:0] suffix;
      integer path_bytes;
      integer suffix_bytes;
      integer i;
      begin
         path_bytes   = path_length(path);
         suffix_bytes = path_length(suffix);
         ends_with    = (suffix_bytes > 0) && (path_bytes >= suffix_bytes);
         for (i = 0; i < NAME_BYTES; i = i + 1)
            if (i < suffix_bytes && path[8*i +: 8] != suffix[8*i +: 8])
               ends_with = 1'b0;
         if (path_bytes > suffix_bytes && path[8*suffix_bytes +: 8] != ".")
            ends_with = 1'b0;
      end
   endfunction

   // Fault set-up from the plusargs
   initial begin
      fault_armed      = 1'b0;
      fault_addr       = 0;
      fault_mask       = 0;
      fault_value      = 1'b0;
      corrupt_reported = 1'b0;
      wanted_path      = 0;
      addr_arg         = 0;
      bit_arg          = 0;
      value_arg        = 0;
      if ($value$plusargs("sram_fault=%s", wanted_path)) begin
         $sformat(own_path, "%m");
         if (ends_with_any(clean_path(own_path), wanted_path)) begin
            if (!$value$plusargs("sram_fault_addr=%d", addr_arg))
               addr_arg = 0;
            if (!$value$plusargs("sram_fault_bit=%d", bit_arg))
               bit_arg = 0;
            if (!$value$plusargs("sram_fault_value=%d", value_arg))
               value_arg = 0;
            fault_armed = 1'b1;
            fault_addr  = addr_arg[ADDR_WIDTH-1:0];
            fault_mask  = {{(BITS-1){1'b0}}, 1'b1} << bit_arg;
            fault_value = (value_arg != 0);
            $display("fakeram_256x64 %m: bit %0d of word %0d stuck at %0d", bit_arg, addr_arg, fault_value);
         end
      end
   end

   // Single port, read data registered, old data on a write
   always @(posedge clk) begin
      if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         if (fault_armed && addr_in == fault_addr)
            rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
         else
            rd_out <= mem[addr_in];
      end else if (ce_in !== 1'b0) begin
         // An unknown enable, write enable or address may have written any word
         if (we_in !== 1'b0)
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
         if (!corrupt_reported)
            $display("fakeram_256x64 %m: unknown ce_in, we_in or addr_in at time %0t", $time);
         corrupt_reported <= 1'b1;
      end
   end

   specify
      (posedge clk *> rd_out) = (0, 0);
   endspecify

endmodule
