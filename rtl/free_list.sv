// Free-index stacks

module free_list (
  input  logic       clk,
  input  logic       rst,
  input  logic       read_cycle,
  input  logic       sweep,
  input  logic [7:0] sweep_row,
  input  logic       pending_valid,
  input  logic [9:0] pending_index,
  output logic       take_valid,
  output logic       take_stack,
  output logic [9:0] take_index,
  input  logic       pop,
  input  logic       pop_stack,
  input  logic [9:0] pop_index,
  input  logic       push,
  input  logic [9:0] push_index
);

  // Each stack keeps up to eight top entries in flops, entry 0 at the
  // bottom, and rows of four below them in its half of the macro. Stack s
  // owns the macro in every other slot, so the stacks never wait for each
  // other. With at most one pop in two slots and one push a slot, a fill at
  // two entries and a spill at seven keep one to eight entries in flops.
  localparam int CACHE = 8;
  localparam logic [3:0] FILL_LEVEL = 4'd2;
  localparam logic [3:0] SPILL_LEVEL = 4'd7;

  logic [8:0] entry [2][CACHE];
  logic [3:0] count [2];
  logic [7:0] rows [2];
  logic [9:0] size [2];

  logic       turn;
  logic       spill_due;
  logic       spill_stack;
  logic       fill_due;
  logic       fill_stack;

  logic       store_ce;
  logic       store_we;
  logic [7:0] store_addr;
  logic [63:0] store_wdata;
  logic [63:0] store_rdata;

  // Stack view, with the pending push counted ahead
  logic [9:0] view_size [2];
  logic [9:0] view_top [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] top_slot;
      logic       pending_here;
      top_slot = 3'(count[s] - 4'd1);
      pending_here = pending_valid && (pending_index[9] == s[0]);
      view_size[s] = size[s] + {9'd0, pending_here};
      view_top[s] = pending_here ? pending_index : {s[0], entry[s][top_slot]};
    end
  end

  assign take_stack = view_size[1] > view_size[0];
  assign take_valid = (view_size[0] != 10'd0) || (view_size[1] != 10'd0);
  assign take_index = view_top[take_stack];

  // Next state of both stacks at a write edge
  logic [8:0] entry_next [2][CACHE];
  logic [3:0] count_next [2];
  logic [7:0] rows_next [2];
  logic [9:0] size_next [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic       spill_here;
      logic       fill_here;
      logic       push_here;
      logic       pop_here;
      logic [3:0] base;
      logic [8:0] shifted [CACHE];

      spill_here = spill_due && (spill_stack == s[0]);
      fill_here = fill_due && (fill_stack == s[0]);
      push_here = push && (push_index[9] == s[0]);
      pop_here = pop && (pop_stack == s[0]);

      // Move four entries to or from the bottom
      for (int j = 0; j < 4; j++) begin
        if (spill_here) begin
          shifted[j] = entry[s][j + 4];
          shifted[j + 4] = entry[s][j + 4];
        end else if (fill_here) begin
          shifted[j] = store_rdata[10 * j +: 9];
          shifted[j + 4] = entry[s][j];
        end else begin
          shifted[j] = entry[s][j];
          shifted[j + 4] = entry[s][j + 4];
        end
      end

      base = count[s];
      if (spill_here) begin
        base = base - 4'd4;
      end
      if (fill_here) begin
        base = base + 4'd4;
      end

      // Place a push above the top
      for (int j = 0; j < CACHE; j++) begin
        entry_next[s][j] = (push_here && (base == 4'(j))) ? push_index[8:0] : shifted[j];
      end

      count_next[s] = base + {3'd0, push_here} - {3'd0, pop_here};
      rows_next[s] = rows[s] + {7'd0, spill_here} - {7'd0, fill_here};
      size_next[s] = size[s] + {9'd0, push_here} - {9'd0, pop_here};
    end
  end

  // Stack state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 4; j++) begin
          entry[s][j] <= 9'(3 - j);
        end
        count[s] <= 4'd4;
        rows[s] <= 8'd127;
        size[s] <= 10'd512;
      end
    end else if (!read_cycle) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < CACHE; j++) begin
          entry[s][j] <= entry_next[s][j];
        end
        count[s] <= count_next[s];
        rows[s] <= rows_next[s];
        size[s] <= size_next[s];
      end
    end
  end

  // Plan the macro access of the coming edge
  logic       fill_wanted;
  logic       spill_wanted;
  logic [6:0] fill_row;

  assign fill_wanted = (count[turn] <= FILL_LEVEL) && (rows[turn] != 8'd0);
  assign spill_wanted = count[turn] >= SPILL_LEVEL;
  assign fill_row = rows[turn][6:0] - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
      spill_due <= 1'b0;
      spill_stack <= 1'b0;
      fill_due <= 1'b0;
      fill_stack <= 1'b0;
      store_ce <= 1'b0;
      store_we <= 1'b0;
      store_addr <= 8'd0;
      store_wdata <= 64'd0;
    end else if (sweep) begin
      store_ce <= 1'b1;
      store_we <= 1'b1;
      store_addr <= sweep_row;
      for (int k = 0; k < 4; k++) begin
        store_wdata[10 * k +: 10] <= {sweep_row[7], ~sweep_row[6:0], ~2'(k)};
      end
    end else if (read_cycle) begin
      // Read a planned fill and plan a spill
      fill_due <= store_ce && !store_we;
      spill_due <= spill_wanted;
      spill_stack <= turn;
      store_ce <= spill_wanted;
      store_we <= spill_wanted;
      store_addr <= {turn, rows[turn][6:0]};
      for (int k = 0; k < 4; k++) begin
        store_wdata[10 * k +: 10] <= {turn, entry[turn][k]};
      end
    end else begin
      // Write a planned spill and plan a fill
      spill_due <= 1'b0;
      fill_due <= 1'b0;
      fill_stack <= turn;
      store_ce <= fill_wanted;
      store_we <= 1'b0;
      store_addr <= {turn, fill_row};
      turn <= !turn;
    end
  end

  sram_256x64 u_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // Stack checks
  always_ff @(posedge clk) begin
    if (!rst && !read_cycle) begin
      assert (!(push && pop))
        else $error("free list: push and pop at one edge");
      for (int s = 0; s < 2; s++) begin
        assert (!(pop && (pop_stack == s[0])) || (count[s] != 4'd0))
          else $error("free list: stack %0d popped empty", s);
        assert (!(pop && (pop_stack == s[0])) || ({s[0], entry[s][3'(count[s] - 4'd1)]} == pop_index))
          else $error("free list: stack %0d popped %0d, not %0d", s, {s[0], entry[s][3'(count[s] - 4'd1)]}, pop_index);
        assert (count_next[s] <= 4'(CACHE))
          else $error("free list: stack %0d flops overflow", s);
        assert (!(spill_due && fill_due && (spill_stack == fill_stack)))
          else $error("free list: fill and spill of one stack at one edge");
      end
    end
  end

endmodule
