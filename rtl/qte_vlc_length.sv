// Coded length of one run-level pair, ISO/IEC 13818-2 tables B-14 and B-15
module qte_vlc_length (
  input  logic       table_one,
  input  logic       first,
  input  logic [5:0] run,
  input  logic [5:0] level,
  output logic [4:0] length
);

  // Entry of a run that has codes for levels 1 to 5 at most
  function automatic logic [4:0] short_run(
    input logic [5:0] magnitude,
    input logic [4:0] level1,
    input logic [4:0] level2,
    input logic [4:0] level3,
    input logic [4:0] level4,
    input logic [4:0] level5
  );
    case (magnitude)
      6'd1: short_run = level1;
      6'd2: short_run = level2;
      6'd3: short_run = level3;
      6'd4: short_run = level4;
      6'd5: short_run = level5;
      default: short_run = 5'd0;
    endcase
  endfunction

  // Table lengths with the sign bit, 0 where the table has no code
  logic [4:0] zero_length;
  logic [4:0] one_length;

  // Table B-14
  always_comb begin
    case (run)
      6'd0: begin
        case (level)
          6'd1: zero_length = 5'd3;
          6'd2: zero_length = 5'd5;
          6'd3: zero_length = 5'd6;
          6'd4: zero_length = 5'd8;
          6'd5, 6'd6: zero_length = 5'd9;
          6'd7: zero_length = 5'd11;
          6'd8, 6'd9, 6'd10, 6'd11: zero_length = 5'd13;
          6'd12, 6'd13, 6'd14, 6'd15: zero_length = 5'd14;
          default: begin
            if (level >= 6'd16 && level <= 6'd31)
              zero_length = 5'd15;
            else if (level >= 6'd32 && level <= 6'd40)
              zero_length = 5'd16;
            else
              zero_length = 5'd0;
          end
        endcase
      end
      6'd1: begin
        case (level)
          6'd1: zero_length = 5'd4;
          6'd2: zero_length = 5'd7;
          6'd3: zero_length = 5'd9;
          6'd4: zero_length = 5'd11;
          6'd5: zero_length = 5'd13;
          6'd6, 6'd7: zero_length = 5'd14;
          6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14: zero_length = 5'd16;
          6'd15, 6'd16, 6'd17, 6'd18: zero_length = 5'd17;
          default: zero_length = 5'd0;
        endcase
      end
      6'd2: zero_length = short_run(level, 5'd5, 5'd8, 5'd11, 5'd13, 5'd14);
      6'd3: zero_length = short_run(level, 5'd6, 5'd9, 5'd13, 5'd14, 5'd0);
      6'd4: zero_length = short_run(level, 5'd6, 5'd11, 5'd13, 5'd0, 5'd0);
      6'd5: zero_length = short_run(level, 5'd7, 5'd11, 5'd14, 5'd0, 5'd0);
      6'd6: zero_length = short_run(level, 5'd7, 5'd13, 5'd17, 5'd0, 5'd0);
      6'd7: zero_length = short_run(level, 5'd7, 5'd13, 5'd0, 5'd0, 5'd0);
      6'd8: zero_length = short_run(level, 5'd8, 5'd13, 5'd0, 5'd0, 5'd0);
      6'd9: zero_length = short_run(level, 5'd8, 5'd14, 5'd0, 5'd0, 5'd0);
      6'd10: zero_length = short_run(level, 5'd9, 5'd14, 5'd0, 5'd0, 5'd0);
      6'd11, 6'd12, 6'd13: zero_length = short_run(level, 5'd9, 5'd17, 5'd0, 5'd0, 5'd0);
      6'd14, 6'd15, 6'd16: zero_length = short_run(level, 5'd11, 5'd17, 5'd0, 5'd0, 5'd0);
      6'd17, 6'd18, 6'd19, 6'd20, 6'd21: zero_length = short_run(level, 5'd13, 5'd0, 5'd0, 5'd0, 5'd0);
      6'd22, 6'd23, 6'd24, 6'd25, 6'd26: zero_length = short_run(level, 5'd14, 5'd0, 5'd0, 5'd0, 5'd0);
      6'd27, 6'd28, 6'd29, 6'd30, 6'd31: zero_length = short_run(level, 5'd17, 5'd0, 5'd0, 5'd0, 5'd0);
      default: zero_length = 5'd0;
    endcase
  end

  // Table B-15
  always_comb begin
    case (run)
      6'd0: begin
        case (level)
          6'd1: one_length = 5'd3;
          6'd2: one_length = 5'd4;
          6'd3: one_length = 5'd5;
          6'd4, 6'd5: one_length = 5'd6;
          6'd6, 6'd7: one_length = 5'd7;
          6'd8, 6'd9: one_length = 5'd8;
          6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15: one_length = 5'd9;
          default: begin
            if (level >= 6'd16 && level <= 6'd31)
              one_length = 5'd15;
            else if (level >= 6'd32 && level <= 6'd40)
              one_length = 5'd16;
            else
              one_length = 5'd0;
          end
        endcase
      end
      6'd1: begin
        case (level)
          6'd1: one_length = 5'd4;
          6'd2: one_length = 5'd6;
          6'd3: one_length = 5'd8;
          6'd4, 6'd5: one_length = 5'd9;
          6'd6, 6'd7: one_length = 5'd14;
          6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14: one_length = 5'd16;
          6'd15, 6'd16, 6'd17, 6'd18: one_length = 5'd17;
          default: one_length = 5'd0;
        endcase
      end
      6'd2: one_length = short_run(level, 5'd6, 5'd8, 5'd9, 5'd11, 5'd14);
      6'd3: one_length = short_run(level, 5'd6, 5'd9, 5'd13, 5'd14, 5'd0);
      6'd4: one_length = short_run(level, 5'd7, 5'd9, 5'd13, 5'd0, 5'd0);
      6'd5: one_length = short_run(level, 5'd7, 5'd10, 5'd14, 5'd0, 5'd0);
      6'd6: one_length = short_run(level, 5'd8, 5'd13, 5'd17, 5'd0, 5'd0);
      6'd7, 6'd8: one_length = short_run(level, 5'd8, 5'd13, 5'd0, 5'd0, 5'd0);
      6'd9, 6'd10: one_length = short_run(level, 5'd8, 5'd14, 5'd0, 5'd0, 5'd0);
      6'd11, 6'd12, 6'd13: one_length = short_run(level, 5'd9, 5'd17, 5'd0, 5'd0, 5'd0);
      6'd14, 6'd15: one_length = short_run(level, 5'd10, 5'd17, 5'd0, 5'd0, 5'd0);
      6'd16: one_length = short_run(level, 5'd11, 5'd17, 5'd0, 5'd0, 5'd0);
      6'd17, 6'd18, 6'd19, 6'd20, 6'd21: one_length = short_run(level, 5'd13, 5'd0, 5'd0, 5'd0, 5'd0);
      6'd22, 6'd23, 6'd24, 6'd25, 6'd26: one_length = short_run(level, 5'd14, 5'd0, 5'd0, 5'd0, 5'd0);
      6'd27, 6'd28, 6'd29, 6'd30, 6'd31: one_length = short_run(level, 5'd17, 5'd0, 5'd0, 5'd0, 5'd0);
      default: one_length = 5'd0;
    endcase
  end

  // Zero level, first coefficient, escape
  logic [4:0] table_length;

  assign table_length = table_one ? one_length : zero_length;

  always_comb begin
    if (level == 6'd0)
      length = 5'd0;
    else if (first && run == 6'd0 && level == 6'd1)
      length = 5'd2;
    else if (table_length == 5'd0)
      length = 5'd24;
    else
      length = table_length;
  end

endmodule
