module ahm_booth_encode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] negative
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  // radix-4 digit j from bits 2j+1, 2j and 2j-1
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*j+2];
    assign middle = padded[2*j+1];
    assign low = padded[2*j];
    assign one[j] = middle ^ low;
    assign two[j] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[j] = high;
  end

endmodule
