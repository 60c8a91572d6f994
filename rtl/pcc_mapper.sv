module pcc_mapper
  import pcc_pkg::*;
(
  input  logic [3:0]                    value,
  input  logic [4:0]                    modcod,
  input  logic                          header,
  input  logic                          odd,
  input  logic                          blank,
  output logic signed [SYMBOL_BITS-1:0] point_i,
  output logic signed [SYMBOL_BITS-1:0] point_q,
  output logic                          freeze
);

  typedef logic signed [SYMBOL_BITS-1:0] point_t;

  localparam point_t DIAGONAL = 181;

  // cosine of 45 m degrees at radius 256
  function automatic point_t octant(input logic [2:0] m);
    case (m)
      3'd0:    return 256;
      3'd1:    return 181;
      3'd2:    return 0;
      3'd3:    return -181;
      3'd4:    return -256;
      3'd5:    return -181;
      3'd6:    return 0;
      default: return 181;
    endcase
  endfunction

  // cosine of 15 + 30 j degrees at radius 256
  function automatic point_t twelfth(input logic [3:0] j);
    case (j)
      4'd0, 4'd11: return 247;
      4'd1, 4'd10: return 181;
      4'd2, 4'd9:  return 66;
      4'd3, 4'd8:  return -66;
      4'd4, 4'd7:  return -181;
      default:     return -247;
    endcase
  endfunction

  // constellation class
  logic reserved;
  logic qpsk;
  logic psk8;
  logic inner_ring;

  assign reserved = (modcod == 5'd0) | (modcod >= 5'd24);
  assign qpsk = modcod <= 5'd11;
  assign psk8 = modcod <= 5'd17;
  assign inner_ring = value[3:2] == 2'b11;

  // 8PSK angle index from the Gray label
  logic [2:0] angle;

  assign angle = {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};

  // 16APSK ring position of an outer label and its quarter turn back for the sine
  logic [3:0] position;
  logic [3:0] position_sine;

  always_comb begin
    case (value)
      4'd2:    position = 4'd3;
      4'd3:    position = 4'd2;
      4'd4:    position = 4'd7;
      4'd5:    position = 4'd6;
      4'd6:    position = 4'd4;
      4'd7:    position = 4'd5;
      4'd10:   position = 4'd11;
      4'd11:   position = 4'd10;
      default: position = value;
    endcase
  end

  assign position_sine = (position < 4'd3) ? position + 4'd9 : position - 4'd3;

  // 16APSK inner ring amplitude
  point_t inner;

  always_comb begin
    case (modcod)
      5'd18:   inner = 57;
      5'd19:   inner = 64;
      5'd20:   inner = 66;
      5'd21:   inner = 67;
      default: inner = 70;
    endcase
  end

  always_comb begin
    freeze = 1'b0;
    point_i = '0;
    point_q = '0;
    if (blank | reserved) begin
      freeze = 1'b1;
    end else if (header) begin
      point_i = (value[0] ^ odd) ? -DIAGONAL : DIAGONAL;
      point_q = value[0] ? -DIAGONAL : DIAGONAL;
    end else if (qpsk) begin
      point_i = value[1] ? -DIAGONAL : DIAGONAL;
      point_q = value[0] ? -DIAGONAL : DIAGONAL;
    end else if (psk8) begin
      point_i = octant(angle);
      point_q = octant(angle + 3'd6);
    end else if (inner_ring) begin
      point_i = value[1] ? -inner : inner;
      point_q = value[0] ? -inner : inner;
    end else begin
      point_i = twelfth(position);
      point_q = twelfth(position_sine);
    end
  end

endmodule
