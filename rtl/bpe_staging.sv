// Staging buffer

module bpe_staging (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            write_rows,
  input  logic [1:0][1:0][63:0] write_entry,
  input  logic                  write_half,
  input  logic                  read_enable,
  input  logic [7:0]            read_row,
  output logic [1:0][1:0][63:0] read_entry,
  output logic                  read_half,
  output logic                  staging_ready,
  output logic                  staging_empty,
  output logic                  staging_free_one,
  output logic                  staging_free_two
);

  logic [7:0]            write_row;
  logic [6:0]            second_address;
  logic [8:0]            rows_held;
  logic [1:0]            bank_write;
  logic [1:0][6:0]       bank_address;
  logic [1:0][1:0][63:0] bank_entry;
  logic [1:0]            bank_read;
  logic                  half_held;
  logic [7:0]            half_row;

  // Report the fill state
  assign staging_empty    = rows_held == 9'd0;
  assign staging_ready    = rows_held != 9'd0;
  assign staging_free_one = rows_held <= 9'd255;
  assign staging_free_two = rows_held <= 9'd254;

  // Steer the first row to the bank of the write row and the second to the other
  assign second_address = write_row[7:1] + 7'(write_row[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_row[0] == 1'(bank)) begin
        bank_write[bank]   = write_rows != 2'd0;
        bank_address[bank] = write_row[7:1];
        bank_entry[bank]   = write_entry[0];
      end else begin
        bank_write[bank]   = write_rows == 2'd2;
        bank_address[bank] = second_address;
        bank_entry[bank]   = write_entry[1];
      end
    end
  end

  // Read one row from the bank of its bit 0
  assign bank_read[0] = read_enable && !read_row[0];
  assign bank_read[1] = read_enable && read_row[0];

  // Track the rows written and not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 8'd0;
      rows_held <= 9'd0;
    end else begin
      write_row <= write_row + 8'(write_rows);
      rows_held <= rows_held + 9'(write_rows) - 9'(read_enable);
    end
  end

  // Remember the one half row that can be held
  // A half row is only written into empty macros, so at most one is held at a time, and
  // the arbiter reads its single entry without counting room for two.
  assign read_half = half_held && half_row == read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_held <= 1'b0;
    end else if (write_half) begin
      half_held <= 1'b1;
    end else if (read_enable && read_half) begin
      half_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_half) begin
      half_row <= write_row + 8'(write_rows) - 8'd1;
    end
  end

  // Macros
  bpe_sram_2p_128x64 u_stage_b0_l0 (
    .clk           (clk),
    .read_enable   (bank_read[0]),
    .read_address  (read_row[7:1]),
    .read_data     (read_entry[0][0]),
    .write_enable  (bank_write[0]),
    .write_address (bank_address[0]),
    .write_data    (bank_entry[0][0]),
    .write_mask    ({64{1'b1}})
  );

  bpe_sram_2p_128x64 u_stage_b0_l1 (
    .clk           (clk),
    .read_enable   (bank_read[0]),
    .read_address  (read_row[7:1]),
    .read_data     (read_entry[0][1]),
    .write_enable  (bank_write[0]),
    .write_address (bank_address[0]),
    .write_data    (bank_entry[0][1]),
    .write_mask    ({64{1'b1}})
  );

  bpe_sram_2p_128x64 u_stage_b1_l0 (
    .clk           (clk),
    .read_enable   (bank_read[1]),
    .read_address  (read_row[7:1]),
    .read_data     (read_entry[1][0]),
    .write_enable  (bank_write[1]),
    .write_address (bank_address[1]),
    .write_data    (bank_entry[1][0]),
    .write_mask    ({64{1'b1}})
  );

  bpe_sram_2p_128x64 u_stage_b1_l1 (
    .clk           (clk),
    .read_enable   (bank_read[1]),
    .read_address  (read_row[7:1]),
    .read_data     (read_entry[1][1]),
    .write_enable  (bank_write[1]),
    .write_address (bank_address[1]),
    .write_data    (bank_entry[1][1]),
    .write_mask    ({64{1'b1}})
  );

endmodule
