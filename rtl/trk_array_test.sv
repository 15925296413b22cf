module trk_array_test #(
  parameter int ENTRIES      = 4,
  parameter int ADDRESS_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_select,
  input  logic                    read_error,

  // the entry of this step, and the next one for the read index registers
  output logic [ADDRESS_BITS-1:0] address,
  output logic [ADDRESS_BITS-1:0] address_next,
  output logic                    read,
  output logic                    expect_ones,
  output logic                    write,
  output logic                    write_value,
  output logic                    open_value
);

  localparam int STEP_BITS = $clog2(ENTRIES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(ENTRIES - 1);

  // march elements
  localparam logic [1:0] WRITE_ZEROS = 2'd0;
  localparam logic [1:0] WRITE_ONES  = 2'd1;
  localparam logic [1:0] CLEAR_DOWN  = 2'd2;
  localparam logic [1:0] READ_ZEROS  = 2'd3;

  logic [1:0]           element;
  logic [STEP_BITS-1:0] step;
  logic                 writing;
  logic [1:0]           element_next;
  logic [STEP_BITS-1:0] step_next;
  logic                 writing_next;
  logic                 running;
  logic                 read_write;
  logic                 last;
  logic                 array_test_done;
  logic                 array_test_fail;

  function automatic logic [ADDRESS_BITS-1:0] entry_at(input logic [1:0] element_at, input logic [STEP_BITS-1:0] step_at);
    if (element_at == CLEAR_DOWN) begin
      return ADDRESS_BITS'(LAST_STEP - step_at);
    end
    return ADDRESS_BITS'(step_at);
  endfunction

  // an entry that is read and written takes two cycles, the write after the read. The
  // entry then opens at the edge that ends its write cycle, where nothing is compared, and
  // a read of any entry in the next cycle sees the new word.
  assign running    = test_select && !array_test_done;
  assign read_write = element == WRITE_ONES || element == CLEAR_DOWN;
  assign last       = step == LAST_STEP && (writing || !read_write);

  assign read        = running && element != WRITE_ZEROS && !writing;
  assign expect_ones = element == CLEAR_DOWN;
  assign write       = running && element != READ_ZEROS && (writing || !read_write);
  assign write_value = element == WRITE_ONES;

  always_comb begin
    element_next = element;
    step_next    = step;
    writing_next = writing;
    if (running) begin
      if (last) begin
        element_next = element + 2'd1;
        step_next    = '0;
        writing_next = 1'b0;
      end else if (read_write && !writing) begin
        writing_next = 1'b1;
      end else begin
        step_next    = step + 1'b1;
        writing_next = 1'b0;
      end
    end
  end

  assign address      = entry_at(element, step);
  assign address_next = entry_at(element_next, step_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element         <= WRITE_ZEROS;
      step            <= '0;
      writing         <= 1'b0;
      open_value      <= 1'b0;
      array_test_done <= 1'b0;
      array_test_fail <= 1'b0;
    end else if (running) begin
      element    <= element_next;
      step       <= step_next;
      writing    <= writing_next;
      open_value <= write_value;
      if (element == READ_ZEROS && last) begin
        array_test_done <= 1'b1;
      end
      if (read && read_error) begin
        array_test_fail <= 1'b1;
      end
    end
  end

endmodule
