`timescale 1ns/1ps

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int WORDS = 2048;
  localparam int ADDRESS_BITS = 11;
  localparam int WORD_BITS = 64;

  typedef enum {NONE, SA0, SA1, TF_UP, TF_DOWN, ALIAS, CFIN_UP, CFID_DOWN} fault_t;

  // fault state, all clear unless the plusarg names this macro
  fault_t fault = NONE;
  logic [ADDRESS_BITS-1:0] fault_address = '0;
  int fault_bit = 0;
  logic [ADDRESS_BITS-1:0] other_address = '0;
  int other_bit = 0;
  logic [ADDRESS_BITS-1:0] address_clear = '0;
  logic [ADDRESS_BITS-1:0] address_set = '0;
  logic [WORD_BITS-1:0] din_clear = '0;
  logic [WORD_BITS-1:0] din_set = '0;
  logic [WORD_BITS-1:0] dout_clear = '0;
  logic [WORD_BITS-1:0] dout_set = '0;

  logic [WORD_BITS-1:0] memory [0:WORDS-1];
  logic [WORD_BITS-1:0] dout;
  logic [ADDRESS_BITS-1:0] location;
  logic [WORD_BITS-1:0] word;

  // pins, then the bist multiplexer
  wire [ADDRESS_BITS-1:0] address_pin = (A_ADDR & ~address_clear) | address_set;
  wire [WORD_BITS-1:0] din_pin = (A_DIN & ~din_clear) | din_set;

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : address_pin;
  wire [WORD_BITS-1:0] data = A_BIST_EN ? A_BIST_DIN : din_pin;
  wire [WORD_BITS-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = (dout & ~dout_clear) | dout_set;

  // array faults
  function automatic logic [ADDRESS_BITS-1:0] decode(logic [ADDRESS_BITS-1:0] value);
    if (fault == ALIAS && value == other_address) return fault_address;
    return value;
  endfunction

  function automatic logic [WORD_BITS-1:0] fetch(logic [ADDRESS_BITS-1:0] value);
    logic [WORD_BITS-1:0] result = memory[value];
    if (value == fault_address && fault == SA0) result[fault_bit] = 1'b0;
    if (value == fault_address && fault == SA1) result[fault_bit] = 1'b1;
    return result;
  endfunction

  function automatic logic aggressor_fires(logic [ADDRESS_BITS-1:0] value, logic [WORD_BITS-1:0] previous,
                                           logic [WORD_BITS-1:0] updated);
    if (value != other_address) return 1'b0;
    if (fault == CFIN_UP) return previous[other_bit] == 1'b0 && updated[other_bit] == 1'b1;
    if (fault == CFID_DOWN) return previous[other_bit] == 1'b1 && updated[other_bit] == 1'b0;
    return 1'b0;
  endfunction

  function automatic logic victim(logic value);
    return (fault == CFIN_UP) ? ~value : 1'b1;
  endfunction

  // the word that a write leaves in the array, a coupled victim in the same word included
  function automatic logic [WORD_BITS-1:0] store(logic [ADDRESS_BITS-1:0] value, logic [WORD_BITS-1:0] previous,
                                                 logic [WORD_BITS-1:0] updated);
    logic [WORD_BITS-1:0] result = updated;
    if (value == fault_address)
      case (fault)
        SA0: result[fault_bit] = 1'b0;
        SA1: result[fault_bit] = 1'b1;
        TF_UP: if (previous[fault_bit] == 1'b0 && updated[fault_bit] == 1'b1) result[fault_bit] = 1'b0;
        TF_DOWN: if (previous[fault_bit] == 1'b1 && updated[fault_bit] == 1'b0) result[fault_bit] = 1'b1;
        default: ;
      endcase
    if (value == fault_address && aggressor_fires(value, previous, result))
      result[fault_bit] = victim(result[fault_bit]);
    return result;
  endfunction

  // access
  // A write-through read returns the word as the array keeps it, so a cell fault shows on DOUT.
  always @(posedge clock) begin
    if (enable && write) begin
      location = decode(address);
      word = store(location, memory[location], (memory[location] & ~mask) | (data & mask));
      if (location != fault_address && aggressor_fires(location, memory[location], word))
        memory[fault_address][fault_bit] <= victim(memory[fault_address][fault_bit]);
      memory[location] <= word;
      if (read) dout <= word;
    end else if (enable && read) begin
      dout <= fetch(decode(address));
    end
  end

  // fault selection from +memory_fault=KIND,MACRO,ADDRESS,BIT[,OTHER_ADDRESS,OTHER_BIT]
  string scope;
  string text;
  string field [0:6];
  int value [0:6];
  int count;
  int own;

  function automatic int decimal(string digits);
    int result = 0;
    if (digits.len() == 0 || digits.len() > 9) return -1;
    for (int i = 0; i < digits.len(); i++) begin
      if (digits[i] < "0" || digits[i] > "9") return -1;
      result = result * 10 + int'(digits[i]) - int'("0");
    end
    return result;
  endfunction

  function automatic int number_after(string name, string key);
    int first;
    int last;
    for (int i = 0; i + key.len() <= name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key) begin
        first = i + key.len();
        last = first;
        while (last < name.len() && name[last] != "]") last++;
        if (last == first || last == name.len()) return -1;
        return decimal(name.substr(first, last - 1));
      end
    return -1;
  endfunction

  task automatic refuse(string reason);
    $fatal(1, "memory fault: +memory_fault=%s: %s", text, reason);
  endtask

  task automatic select_fault();
    string kind;
    string pin;
    int start = 0;
    bit cell_kind = 1'b0;
    bit pair_kind = 1'b0;
    bit address_kind = 1'b0;
    bit data_kind = 1'b0;

    count = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (count == 7) refuse("more than six fields");
        else if (i == start) field[count] = "";
        else field[count] = text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    if (count != 4 && count != 6) refuse("expected KIND,MACRO,ADDRESS,BIT[,OTHER_ADDRESS,OTHER_BIT]");
    for (int i = 0; i < 7; i++) value[i] = 0;
    for (int i = 1; i < count; i++) begin
      value[i] = decimal(field[i]);
      if (value[i] < 0) refuse($sformatf("field %0d (%s) is not a decimal number", i + 1, field[i]));
    end
    kind = field[0];
    case (kind)
      "sa0", "sa1", "tf_up", "tf_down": cell_kind = 1'b1;
      "alias", "cfin_up", "cfid_down": pair_kind = 1'b1;
      "a_addr0", "a_addr1", "b_addr0", "b_addr1": address_kind = 1'b1;
      "a_din0", "a_din1", "a_dout0", "a_dout1": data_kind = 1'b1;
      default: refuse($sformatf("unknown kind %s", kind));
    endcase
    if (value[1] > 9) refuse($sformatf("macro %0d is not one of 0 to 9", value[1]));

    own = number_after(scope, "u_bank[");
    if (own != value[1]) return;

    if (pair_kind && count != 6) refuse($sformatf("%s needs OTHER_ADDRESS and OTHER_BIT", kind));
    if (kind == "b_addr0" || kind == "b_addr1")
      refuse($sformatf("%s needs a two-port macro, and macro %0d has one port", kind, own));
    if ((cell_kind || pair_kind) && value[2] >= WORDS)
      refuse($sformatf("address %0d is beyond the %0d words of macro %0d", value[2], WORDS, own));
    if (pair_kind && value[4] >= WORDS)
      refuse($sformatf("other address %0d is beyond the %0d words of macro %0d", value[4], WORDS, own));
    if (address_kind && value[3] >= ADDRESS_BITS)
      refuse($sformatf("bit %0d is beyond the %0d address bits of macro %0d", value[3], ADDRESS_BITS, own));
    if ((cell_kind || data_kind || (pair_kind && kind != "alias")) && value[3] >= WORD_BITS)
      refuse($sformatf("bit %0d is beyond the %0d data bits of macro %0d", value[3], WORD_BITS, own));
    if (pair_kind && kind != "alias" && value[5] >= WORD_BITS)
      refuse($sformatf("other bit %0d is beyond the %0d data bits of macro %0d", value[5], WORD_BITS, own));
    if (kind == "alias" && value[2] == value[4]) refuse("an alias needs two different words");
    if (pair_kind && kind != "alias" && value[2] == value[4] && value[3] == value[5])
      refuse("the aggressor and the victim must be different cells");

    fault_address = value[2][ADDRESS_BITS-1:0];
    fault_bit = value[3];
    other_address = value[4][ADDRESS_BITS-1:0];
    other_bit = value[5];
    case (kind)
      "sa0": fault = SA0;
      "sa1": fault = SA1;
      "tf_up": fault = TF_UP;
      "tf_down": fault = TF_DOWN;
      "alias": fault = ALIAS;
      "cfin_up": fault = CFIN_UP;
      "cfid_down": fault = CFID_DOWN;
      "a_addr0": address_clear[fault_bit] = 1'b1;
      "a_addr1": address_set[fault_bit] = 1'b1;
      "a_din0": din_clear[fault_bit] = 1'b1;
      "a_din1": din_set[fault_bit] = 1'b1;
      "a_dout0": dout_clear[fault_bit] = 1'b1;
      "a_dout1": dout_set[fault_bit] = 1'b1;
      default: ;
    endcase

    case (kind)
      "a_addr0", "a_addr1": pin = "A_ADDR";
      "a_din0", "a_din1": pin = "A_DIN";
      default: pin = "A_DOUT";
    endcase
    if (cell_kind)
      $display("memory fault: %s, word %0d bit %0d of macro %0d (%s)", kind, value[2], value[3], own, scope);
    else if (kind == "alias")
      $display("memory fault: alias, word %0d reaches word %0d of macro %0d (%s)", value[4], value[2], own, scope);
    else if (pair_kind)
      $display("memory fault: %s, aggressor word %0d bit %0d, victim word %0d bit %0d of macro %0d (%s)", kind,
               value[4], value[5], value[2], value[3], own, scope);
    else
      $display("memory fault: %s, %s[%0d] stuck at %s on macro %0d (%s)", kind, pin, value[3],
               kind.substr(kind.len() - 1, kind.len() - 1), own, scope);
  endtask

  initial begin
    scope = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", text)) select_fault();
  end

endmodule
