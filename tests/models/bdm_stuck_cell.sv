module bdm_stuck_cell #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 32
) (
  output logic                     stuck,
  output logic [ADDR_BITS-1:0]     address,
  output logic [$clog2(WIDTH)-1:0] bit_index,
  output logic                     value
);

  // PATH matches anywhere in the instance path, and a * in it matches any text
  function automatic bit path_matches(input string text, input string pattern);
    int position = 0;
    int first = 0;
    for (int k = 0; k <= pattern.len(); k++) begin
      if (k == pattern.len() || pattern.getc(k) == "*") begin
        if (k > first) begin
          string piece = pattern.substr(first, k - 1);
          int found = -1;
          for (int at = position; at + piece.len() <= text.len() && found < 0; at++) begin
            if (text.substr(at, at + piece.len() - 1) == piece) found = at;
          end
          if (found < 0) return 1'b0;
          position = found + piece.len();
        end
        first = k + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit number(input string text);
    if (text.len() == 0) return 1'b0;
    for (int k = 0; k < text.len(); k++) begin
      if (text.getc(k) < "0" || text.getc(k) > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  // +stuck=PATH,ADDRESS,BIT,VALUE with more groups of four after further commas
  initial begin
    string text;
    string path;
    string fields [$];
    int first;
    stuck = 1'b0;
    address = '0;
    bit_index = '0;
    value = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck=%s", text)) begin
      first = 0;
      for (int k = 0; k <= text.len(); k++) begin
        if (k == text.len() || text.getc(k) == ",") begin
          fields.push_back(text.substr(first, k - 1));
          first = k + 1;
        end
      end
      if (fields.size() % 4 != 0) begin
        $error("stuck cell: cannot read +stuck=%s", text);
      end
      for (int k = 0; k + 3 < fields.size(); k += 4) begin
        if (fields[k].len() == 0 || !number(fields[k + 1]) || !number(fields[k + 2]) || !number(fields[k + 3])
            || fields[k + 3].atoi() > 1) begin
          $error("stuck cell: cannot read %s,%s,%s,%s", fields[k], fields[k + 1], fields[k + 2], fields[k + 3]);
        end else if (!stuck && path_matches(path, fields[k])) begin
          if (fields[k + 1].atoi() >= 2 ** ADDR_BITS || fields[k + 2].atoi() >= WIDTH) begin
            $error("stuck cell: no word %s bit %s in %s", fields[k + 1], fields[k + 2], fields[k]);
          end
          stuck = 1'b1;
          address = ADDR_BITS'(fields[k + 1].atoi());
          bit_index = $clog2(WIDTH)'(fields[k + 2].atoi());
          value = fields[k + 3].atoi() != 0;
          $display("stuck cell: bit %0d of word %0d in %s stuck at %0d", bit_index, address, fields[k], value);
        end
      end
    end
  end

endmodule
