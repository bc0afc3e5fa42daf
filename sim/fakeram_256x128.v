// Simulation model of fakeram_256x128

// The kit's model ORs each write into the old word; this one overwrites it,
// as a whole-word store on the macro does.
module fakeram_256x128 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  integer i;

  // The bench's fault: with +sram_fault_key=HEX, every word written whose
  // bits 31:0 equal HEX is stored with bit 127 inverted.
  reg [31:0] fault_key;
  reg fault_armed;

  initial begin
    fault_key = 32'd0;
    fault_armed = $value$plusargs("sram_fault_key=%h", fault_key);
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= (fault_armed && wd_in[31:0] == fault_key) ? {~wd_in[127], wd_in[126:0]} : wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
