// Shared types of the partition pipeline.
package tpg_pkg;

  // TRIPLET TO A SOLVER LANE
  typedef struct packed {
    logic              valid;
    logic              ttype;   // 0: layers 0-1-2, 1: layers 1-2-3
    logic [6:0]        p0;      // local half-cell position, lowest layer of the triplet
    logic [6:0]        p1;
    logic [6:0]        p2;
    logic signed [9:0] t0;      // ticks from the epoch base
    logic signed [9:0] t1;
    logic signed [9:0] t2;
    logic              s0;      // store slot of each entry
    logic              s1;
    logic              s2;
  } lane_in_t;

  // ONE LATERALITY OF A MEAN-TIMER RESULT
  typedef struct packed {
    logic               valid;
    logic [2:0]         sigma;    // bit k set for sigma_k = +1
    logic signed [12:0] t0c;      // quarter ticks from the epoch base
    logic signed [13:0] pos;      // 1/64 half-cell, partition-local
    logic signed [10:0] quarter;  // M / 4, half the slope
  } lane_option_t;

  // MEAN-TIMER RESULT
  // Option 0 has the smallest |M| of the valid lateralities, option 1 is the first other
  // valid one in the solving order.
  typedef struct packed {
    logic                    valid;
    logic                    ttype;
    lane_option_t [1:0]      option;
    logic [6:0]              p0;
    logic [6:0]              p1;
    logic [6:0]              p2;
    logic                    s0;
    logic                    s1;
    logic                    s2;
  } lane_out_t;

  // SEARCH CONTEXT, TRAVELS BESIDE THE LANES
  typedef struct packed {
    logic       valid;
    logic [1:0] layer;          // layer of the searching hit
    logic [3:0] ebase;          // epoch start: its crossing index over 16
  } search_ctx_t;

  // FITTED CANDIDATE
  typedef struct packed {
    logic               valid;
    logic [1:0]         quality;
    logic [3:0]         group;
    logic [12:0]        t0abs;  // crossing index and quarter ticks
    logic signed [13:0] pos;
    logic signed [11:0] slope;
    logic signed [10:0] beta;
    logic [1:0]         layer;
    logic               sigma;
  } cand_fit_t;

endpackage
