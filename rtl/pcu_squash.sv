// Piecewise-linear sigmoid from Table 1 of "Modelo de red neuronal digital
// para predicción climática" (Tosini, Acosta, Boemo), section 2
module pcu_squash (
  input  logic [15:0] x,
  output logic [7:0]  score
);

  logic [14:0] magnitude;
  logic [6:0]  positive_score;

  // negative inputs fold onto the positive half as ~squash(~x)
  assign magnitude = x[15] ? ~x[14:0] : x[14:0];

  // Segments. Because 5120 and 8192 are multiples of their shifts, the
  // subtractions fold into the constants 92 and 116.
  always_comb begin
    if (magnitude < 15'd2048) begin
      positive_score = {1'b0, magnitude[10:5]};
    end else if (magnitude < 15'd4096) begin
      positive_score = 7'd64 + {2'b00, magnitude[10:6]};
    end else if (magnitude < 15'd5120) begin
      positive_score = 7'd96 + {3'b000, magnitude[9:6]};
    end else if (magnitude < 15'd8192) begin
      positive_score = 7'd92 + {2'b00, magnitude[12:8]};
    end else if (magnitude < 15'd12288) begin
      positive_score = 7'd116 + {3'b000, magnitude[13:10]};
    end else begin
      positive_score = 7'd127;
    end
  end

  assign score = x[15] ? ~{1'b0, positive_score} : {1'b0, positive_score};

endmodule
