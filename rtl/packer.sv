// Weight packer. It collects the weights of one bank word and writes the word
// with its byte mask when an entry for another word arrives, and right after
// the last entry of a round. Data and address go to the bank straight from the
// held word, and only the write strobe looks at the incoming entry.
module packer
  import ermine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   entry_valid,
  input  logic                   entry_last,
  input  logic [BANK_ADDR_W-1:0] entry_address,
  input  logic [2:0]             entry_byte,
  input  logic [WEIGHT_W-1:0]    weight,
  output logic                   write,
  output logic [BANK_ADDR_W-1:0] write_address,
  output logic [WORD_W-1:0]      write_data,
  output logic [7:0]             write_bytes,
  output logic                   round_end
);

  logic                   held;
  logic                   held_last;
  logic [7:0]             byte_mask;
  logic [BANK_ADDR_W-1:0] address;
  logic [WORD_W-1:0]      word;

  // Same word or a new one
  logic same_word;
  logic [7:0] byte_select;

  assign same_word = held & !held_last & (entry_address == address);
  assign byte_select = 8'd1 << entry_byte;

  assign write = held & (held_last | (entry_valid & !same_word));

  // Held word state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 1'b0;
      held_last <= 1'b0;
      byte_mask <= '0;
    end else begin
      held_last <= entry_last;
      if (entry_valid) begin
        held      <= 1'b1;
        byte_mask <= (same_word ? byte_mask : '0) | byte_select;
      end else if (held_last) begin
        held      <= 1'b0;
        byte_mask <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid & !same_word) begin
      address <= entry_address;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_byte
    always_ff @(posedge clk) begin
      if (entry_valid & byte_select[b]) begin
        word[8*b +: 8] <= weight;
      end
    end
  end

  assign write_address = address;
  assign write_data = word;
  assign write_bytes = byte_mask;
  assign round_end = held_last;

endmodule
