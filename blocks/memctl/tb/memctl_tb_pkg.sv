package memctl_tb_pkg;

  // Every beat that was never written reads as this pattern, so the device model and the
  // reference model agree without preloading.
  function automatic logic [127:0] initial_beat(input logic [25:0] address);
    logic [31:0] word;
    word = {6'd0, address};
    return {word ^ 32'h5a5a_0000, word * 32'h9e37_79b1, ~word, word ^ 32'h3c3c_3c3c};
  endfunction

  function automatic logic [127:0] byte_merge(input logic [127:0] old_beat, input logic [127:0] new_beat,
                                              input logic [15:0] mask);
    for (int i = 0; i < 16; i++)
      if (mask[i]) old_beat[8*i +: 8] = new_beat[8*i +: 8];
    return old_beat;
  endfunction

endpackage
