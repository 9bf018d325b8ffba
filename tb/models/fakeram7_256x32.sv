// Simulation model of fakeram7_256x32: a write stores the word as written.
module fakeram7_256x32 (
  input  logic               clk,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [7:0]         addr_in,
  input  logic [32-1:0] wd_in,
  output logic [32-1:0] rd_out
);

  logic [32-1:0] mem [256];

  // STUCK-AT FAULT
  // +stuck_fakeram7_256x32=ADDRESS:MASK[:VALUE] holds the bits set in MASK (hex) at
  // VALUE (0 if not given) in every read of that word, in every instance of
  // this macro. The stored word is kept, so the fault shows only on reads.
  logic [7:0]     fault_address;
  logic [32-1:0] fault_mask;
  logic [32-1:0] fault_value;
  string          fault_setting;
  int             fault_word;
  int             fault_level;
  int             fault_fields;
  int             fault_colons;

  initial begin
    fault_address = '0;
    fault_mask = '0;
    fault_value = '0;
    if ($value$plusargs("stuck_fakeram7_256x32=%s", fault_setting)) begin
      // Some simulators return -1 rather than the count when the text ends
      // before an optional field, so the separators are counted first.
      fault_colons = 0;
      for (int i = 0; i < fault_setting.len(); i++) begin
        fault_colons += int'(fault_setting[i] == ":");
      end
      fault_level = 0;
      if (fault_colons == 2) begin
        fault_fields = $sscanf(fault_setting, "%d:%h:%d", fault_word, fault_mask, fault_level);
      end else begin
        fault_fields = $sscanf(fault_setting, "%d:%h", fault_word, fault_mask);
      end
      if (fault_colons < 1 || fault_colons > 2 || fault_fields != fault_colons + 1
          || fault_word < 0 || fault_word > 255 || fault_level < 0 || fault_level > 1) begin
        $error("%m: cannot read +stuck_fakeram7_256x32=%s, ADDRESS:MASK[:VALUE] expected", fault_setting);
      end
      fault_address = 8'(fault_word);
      fault_value = fault_level == 1 ? fault_mask : '0;
      $display("%m: word %0d bits %h stuck at %0d", fault_word, fault_mask, fault_level);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (addr_in == fault_address) begin
        rd_out <= (mem[addr_in] & ~fault_mask) | fault_value;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
