// Codebook: four single-port banks, the scan that reads them and the write grant
// The scan reads word 8*beam + word, one a cycle from address 0 to 1023, in bank a[9:8]. A
// ring write is granted for a cycle in which the scan will not read its bank, and the
// registered grant steers that bank's own address select, so the scan never waits. The bank
// select and word index are registered once more, so that they line up with the macro
// output, and the selected bank goes straight into the read data register.

module lbt_codebook (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // scan control
  input  logic        scan_start,
  input  logic        hold,

  // ring writes, held stable until write_done
  input  logic        write_request,
  input  logic [9:0]  write_address,
  input  logic [95:0] write_data,
  output logic        write_done,

  // access stage, in which the macro output arrives
  output logic        access_valid,
  output logic [2:0]  access_word,

  // data stage
  output logic        data_valid,
  output logic [6:0]  data_beam,
  output logic [2:0]  data_word,
  output logic [95:0] data
);

  logic        running;
  logic [9:0]  scan_address;
  logic        issue;
  logic        last_read;
  logic        running_next;
  logic [1:0]  bank_next;
  logic [3:0]  read_enable;
  logic [3:0]  grant_next;
  logic [3:0]  grant;
  logic [95:0] bank_data [4];
  logic [3:0]  bank_select;
  logic [6:0]  access_beam;
  logic [95:0] selected;
  logic        data_clk;

  // Scan address
  assign issue     = running & ~hold;
  assign last_read = issue & (scan_address == 10'd1023);

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      scan_address <= '0;
    end else if (scan_start) begin
      running      <= 1'b1;
      scan_address <= '0;
    end else if (issue) begin
      running      <= ~last_read;
      scan_address <= scan_address + 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_enable
    assign read_enable[b] = issue & (scan_address[9:8] == 2'(b));
  end

  // Write grant
  // The grant is decided one cycle ahead against the bank that the scan may read in the
  // granted cycle. A held scan keeps its bank busy.
  assign running_next = scan_start | (running & ~last_read);
  assign bank_next    = scan_start ? 2'd0 : scan_address[9:8] + 2'(issue & (&scan_address[7:0]));

  always_comb begin
    grant_next = '0;
    if (write_request & (grant == '0) & ~(running_next & (bank_next == write_address[9:8]))) begin
      grant_next[write_address[9:8]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  assign write_done = grant != '0;

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    lbt_cb_bank u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .chip_enable  (read_enable[b] | grant[b]),
      .write_enable (grant[b]),
      .address      (grant[b] ? write_address[7:0] : scan_address[7:0]),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // Access stage
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select <= '0;
    end else begin
      bank_select <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    access_beam <= scan_address[9:3];
    access_word <= scan_address[2:0];
  end

  assign access_valid = bank_select != '0;

  // Read data register
  // The one-hot select is an AND-OR placed right after the macro access.
  always_comb begin
    selected = '0;
    for (int b = 0; b < 4; b++) begin
      selected = selected | (bank_data[b] & {96{bank_select[b]}});
    end
  end

  lbt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data      <= selected;
    data_beam <= access_beam;
    data_word <= access_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_valid;
    end
  end

endmodule
