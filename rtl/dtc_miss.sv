// Slice miss engine and flush walk
module dtc_miss
  import dtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    lookup_miss,
  input  logic [1:0]              victim_way,
  input  logic [SET_BITS-1:0]     head_set,
  input  logic [2:0]              head_surface,
  input  logic [TAG_BITS-1:0]     head_tag,

  input  logic                    line_valid,
  input  logic                    line_dirty,
  output logic                    walk_active,
  output logic [SET_BITS-1:0]     walk_set,
  output logic [1:0]              line_way,
  output logic                    fill_write,
  output logic                    invalidate_all,

  input  logic                    inq_empty,
  input  logic                    pipe_free,
  input  logic                    pipe_empty,
  output logic                    engine_idle,
  output logic                    engine_read,
  output logic                    engine_write,
  output logic [7:0]              engine_address,
  output logic [1:0]              fill_row_select,

  input  logic                    evict_free,
  input  logic                    hazard_full,
  input  logic                    hazard_empty,
  output logic                    evict_start,

  input  logic                    fill_complete,
  output logic                    l2_rreq_valid,
  input  logic                    l2_rreq_ready,
  output logic [L2_TILE_BITS-1:0] l2_rreq_tile,

  input  logic                    flush_request,
  output logic                    flush_done
);

  typedef enum logic [3:0] {
    IDLE,
    VICTIM,
    EVICT,
    FILL_REQUEST,
    FILL_WAIT,
    FILL_WRITE,
    WALK_SETTLE,
    WALK,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] victim;
  logic [1:0] row;
  logic [5:0] walk_index;
  logic       line_evict;
  logic       evict_ready;
  logic       walk_advance;
  logic       walk_last;
  logic       row_last;
  logic       fill_start;

  // Line under the engine, the victim or the walk's line. The tag array reads a walk line one
  // cycle after the walk reaches it, so every step passes through WALK_SETTLE.
  assign walk_set = walk_index[5:2];
  assign line_way = walk_active ? walk_index[1:0] : victim;
  assign line_evict = line_valid & line_dirty;
  assign walk_last = walk_index == 6'(LINES - 1);
  assign row_last = row == 2'd3;

  // Start an eviction only with a free buffer, hazard room and a free access stage
  assign evict_ready = evict_free & ~hazard_full & pipe_free;
  assign evict_start = (state == VICTIM || state == WALK) && line_evict && evict_ready;

  // Access the SRAMs through the tag-stage register. The row count is 0 outside EVICT and
  // FILL_WRITE, so an eviction starts at row 0.
  assign engine_read = evict_start | (state == EVICT && pipe_free);
  assign engine_write = state == FILL_WRITE && pipe_free;
  assign engine_address = {walk_active ? walk_set : head_set, line_way, row};
  assign fill_row_select = row;

  // Write the tag with the last row, so the replay sees the whole line
  assign fill_write = engine_write & row_last;

  // Step the walk past a clean line or a finished eviction
  assign walk_advance = (state == WALK && !line_evict)
                      || (state == EVICT && walk_active && pipe_free && row_last);
  assign invalidate_all = walk_advance & walk_last;

  assign engine_idle = state == IDLE;

  // Request the fill once the victim is read; the L2 port holds it behind every eviction
  assign fill_start = (state == VICTIM && !line_evict)
                    || (state == EVICT && !walk_active && pipe_free && row_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      victim <= 2'd0;
      row <= 2'd0;
      walk_index <= 6'd0;
      walk_active <= 1'b0;
      l2_rreq_valid <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (flush_request && inq_empty && pipe_empty) begin
            state <= WALK_SETTLE;
            walk_active <= 1'b1;
            walk_index <= 6'd0;
          end else if (lookup_miss) begin
            state <= VICTIM;
            victim <= victim_way;
          end
        end
        VICTIM: begin
          if (!line_evict) begin
            state <= FILL_REQUEST;
            l2_rreq_valid <= 1'b1;
          end else if (evict_ready) begin
            state <= EVICT;
            row <= 2'd1;
          end
        end
        EVICT: begin
          if (pipe_free) begin
            row <= row + 2'd1;
            if (row_last) begin
              if (!walk_active) begin
                state <= FILL_REQUEST;
                l2_rreq_valid <= 1'b1;
              end else if (walk_last) begin
                state <= DRAIN;
              end else begin
                state <= WALK_SETTLE;
              end
            end
          end
        end
        FILL_REQUEST: begin
          if (l2_rreq_ready) begin
            state <= FILL_WAIT;
            l2_rreq_valid <= 1'b0;
          end
        end
        FILL_WAIT: begin
          if (fill_complete) begin
            state <= FILL_WRITE;
          end
        end
        FILL_WRITE: begin
          if (pipe_free) begin
            row <= row + 2'd1;
            if (row_last) begin
              state <= IDLE;
            end
          end
        end
        WALK_SETTLE: begin
          state <= WALK;
        end
        WALK: begin
          if (line_evict) begin
            if (evict_ready) begin
              state <= EVICT;
              row <= 2'd1;
            end
          end else if (walk_last) begin
            state <= DRAIN;
          end else begin
            state <= WALK_SETTLE;
          end
        end
        DRAIN: begin
          if (hazard_empty) begin
            state <= DONE;
            flush_done <= 1'b1;
          end
        end
        DONE: begin
          if (!flush_request) begin
            state <= IDLE;
            flush_done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (walk_advance) begin
        if (walk_last) begin
          walk_active <= 1'b0;
        end else begin
          walk_index <= walk_index + 6'd1;
        end
      end
    end
  end

  // Fill request tile, taken as the request is raised
  always_ff @(posedge clk) begin
    if (fill_start) begin
      l2_rreq_tile <= {head_surface, head_tag};
    end
  end

endmodule
