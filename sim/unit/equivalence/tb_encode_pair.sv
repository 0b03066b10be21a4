// 8b/10b encoder of this tree against the base commit's, for every input
module tb_encode_pair;
  int differences = 0;
  logic [7:0] flip;

  initial begin
    flip = $test$plusargs("flip_data") ? 8'h01 : 8'h00;
    for (int data = 0; data < 256; data++)
      for (int control = 0; control < 2; control++)
        for (int positive = 0; positive < 2; positive++)
          if (link_code_pkg::encode(8'(data) ^ flip, 1'(control), 1'(positive)) !==
              link_code_reference_pkg::encode(8'(data), 1'(control), 1'(positive))) begin
            differences++;
            if (differences <= 10)
              $display("MISMATCH encode of %02h, control %0d, positive %0d", data, control, positive);
          end
    $display("equivalence: 1024 inputs compared, %0d mismatches", differences);
    if (differences != 0)
      $display("mismatched encode: %0d inputs", differences);
    if (differences == 0)
      $display("PASS tb_encode_pair");
    else
      $display("FAIL tb_encode_pair");
    $finish;
  end
endmodule
