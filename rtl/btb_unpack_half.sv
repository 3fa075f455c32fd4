// Half-line header check and slot decode

module btb_unpack_half (
  input  logic [255:0]       half_data,
  input  logic [11:0]        region_low,
  input  logic [6:0]         region_check,
  output logic               half_ok,
  output logic [5:0]         slot_start,
  output logic [5:0][65:0]   slot_fields
);

  logic [2:0]        count;
  logic [4:0]        far;
  logic [6:0]        check;
  logic [5:0][39:0]  slot;
  logic              far_legal;

  assign count = half_data[2:0];
  assign far = half_data[7:3];
  assign check = half_data[15:9];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      slot[index] = half_data[16 + 40 * index +: 40];
    end
  end

  // Check far marks against the count
  always_comb begin
    far_legal = 1'b1;
    for (int index = 0; index < 5; index++) begin
      if (far[index] && count <= 3'(index + 1)) begin
        far_legal = 1'b0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (far[index] && far[index + 1]) begin
        far_legal = 1'b0;
      end
    end
  end

  // Accept the header
  assign half_ok = (check == region_check) & (count != 3'd7) & far_legal;

  // Mark the first slot of every entry
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      slot_start[index] = count > 3'(index);
      if (index > 0 && far[index - 1]) begin
        slot_start[index] = 1'b0;
      end
    end
  end

  // Add the low target bits
  // Only the low 24 bits need an adder here. The upper bits are the
  // region's, one more or one less, and that choice is left to the lanes
  // so that the carry does not have to steer 24 wires after the macro read.
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      logic [24:0] low_sum;
      logic [1:0] high_select;
      logic [23:0] far_high;

      low_sum = {1'b0, region_low, slot[index][11:0]} + {1'b0, slot[index][39:16]};
      high_select = {slot[index][39] & ~low_sum[24], ~slot[index][39] & low_sum[24]};
      far_high = slot[(index + 1) % 6][23:0];
      if (index < 5 && far[index]) begin
        low_sum[23:0] = slot[index][39:16];
        high_select = 2'b11;
      end
      slot_fields[index] = {slot[index][15:12], high_select, far_high, low_sum[23:0], slot[index][11:0]};
    end
  end

endmodule
