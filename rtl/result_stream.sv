// Result stream: eight-record FIFO and the output register of the result port
module result_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [127:0] record,

  output logic [63:0]  m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,

  output logic         record_done
);

  localparam int SLOTS = srs_pkg::RESULT_RECORDS;

  // Records arrive whole and are never refused: the sequencer holds a credit
  // for each one from pass issue.
  // Packed, so that the per-slot clocks do not make the slots a memory with
  // eight write clocks, which equivalence provers cannot model.
  logic [SLOTS-1:0][127:0] slot;
  logic [3:0]   write_count;
  logic [3:0]   read_count;
  logic         read_beat;
  logic         stored;

  assign stored = write_count != read_count;

  // Slots, each clocked only by a record written into it
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(record_valid & (write_count[2:0] == 3'(s))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[s] <= record;
    end
  end

  // output register
  logic        output_valid;
  logic        load;
  logic        take;
  logic [63:0] head_beat;

  assign load = !output_valid | m_axis_res_tready;
  assign take = load & stored;
  assign head_beat = read_beat ? slot[read_count[2:0]][127:64] : slot[read_count[2:0]][63:0];

  assign m_axis_res_tvalid = output_valid & port_rst_n;

  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_res_tdata <= head_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      m_axis_res_tlast <= 1'b0;
    end else if (load) begin
      output_valid <= stored;
      m_axis_res_tlast <= read_beat & stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
      read_beat <= 1'b0;
      record_done <= 1'b0;
    end else begin
      if (record_valid) begin
        write_count <= write_count + 4'd1;
      end
      if (take) begin
        read_beat <= !read_beat;
        if (read_beat) begin
          read_count <= read_count + 4'd1;
        end
      end
      record_done <= take & read_beat;
    end
  end

endmodule
