// Vector reading and result counts of the unit testbenches, included inside the testbench module

  localparam int MISMATCH = 0, UNKNOWN = 1, OTHER_ERROR = 2;
  localparam int REPORT_LIMIT = 10;

  string  case_name = "start";
  int     runs_done = 0;
  int     mismatches = 0;
  int     unknowns = 0;
  int     errors = 0;
  longint samples_checked = 0;

  function automatic string counts();
    return $sformatf("%0d %s, %0d samples checked, %0d mismatches, %0d unknown, %0d other errors", runs_done,
                     RUN_KIND, samples_checked, mismatches, unknowns, errors);
  endfunction

  task automatic fail_now(string message);
    $display("FAIL %s P=%0d: %s: %s (%s)", BENCH, P, case_name, message, counts());
    $fatal(1, "%s stopped", BENCH);
  endtask

  task automatic give_verdict();
    if (mismatches + unknowns + errors != 0) begin
      $display("FAIL %s P=%0d: %s", BENCH, P, counts());
      $fatal(1, "%s failed", BENCH);
    end
    $display("PASS %s P=%0d: %s", BENCH, P, counts());
    $finish;
  endtask

  // The first few of each kind are printed, and all are counted.
  function automatic void report(int kind, string message);
    int count = kind == MISMATCH ? mismatches : kind == UNKNOWN ? unknowns : errors;
    if (count < REPORT_LIMIT) $display("%s: %s", case_name, message);
    case (kind)
      MISMATCH: mismatches++;
      UNKNOWN: unknowns++;
      default: errors++;
    endcase
  endfunction

  longint row[$];

  // Fields are parsed by hand, because $sscanf reads "3.5" as 3 and Icarus reads "x" as a number.
  function automatic bit parse_row(string line);
    longint value;
    bit negative, digits;
    row.delete();
    value = 0;
    negative = 0;
    digits = 0;
    for (int i = 0; i <= line.len(); i++) begin
      byte character = i < line.len() ? line[i] : 8'd32;
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (digits) row.push_back(negative ? -value : value);
        else if (negative) return 0;
        value = 0;
        negative = 0;
        digits = 0;
      end else if (character == "-" && !negative && !digits) begin
        negative = 1;
      end else if (character >= "0" && character <= "9" && value < 64'sd1_000_000_000_000) begin
        value = value * 10 + longint'(character - "0");
        digits = 1;
      end else begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string header_of(string line);
    string header = "";
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == 8'd32 || line[i] == 8'd10 || line[i] == 8'd13) begin
        if (start >= 0) header = {header, header == "" ? "" : " ", line.substr(start, i - 1)};
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    return header;
  endfunction
