// Widths, encodings and hash functions shared by every level of Eider-HA.
package ha_pkg;

  // SIZES
  localparam int TRACKER_ENTRIES = 64;                      // tracker entries per slice
  localparam int SLICES = 4;
  localparam int SLICE_W = 2;
  localparam int INDEX_W = $clog2(TRACKER_ENTRIES);
  localparam int HTID_W = SLICE_W + INDEX_W;
  localparam int ADDR_W = 34;                               // line address, physical address bits 39:6
  localparam int SRC_W = 6;
  localparam int TXN_W = 8;
  localparam int DATA_W = 256;                              // one beat, half a line
  localparam int CFG_W = 32;
  localparam int BUCKETS = 512;
  localparam int BUCKET_W = 9;
  localparam int SLOTS = 64;                                // read-data buffer lines, the MC tag space
  localparam int SLOT_W = 6;
  localparam int SLICE_SLOTS = SLOTS / SLICES;              // slots owned by each slice
  localparam int SLICE_SLOT_W = SLOT_W - SLICE_W;
  localparam int WDB_LINES = 32;                            // write-data buffer lines
  localparam int SLICE_WDB_LINES = WDB_LINES / SLICES;      // write-data credits of each slice
  localparam int WD_WINDOW = 8;                             // a slice sends at most two out_wd beats in any WD_WINDOW cycles

  // CREDITS OF THE TOP-SLICE CHANNELS (queue depth on the receiving side)
  // A credit is back at its sender five cycles after it was spent (output flop, receiving register or queue,
  // credit flop, credit register, count), so five keep one transfer a cycle going. A response credit takes six,
  // since a launch reaches the egress flop two cycles later. Responses keep four credits, which still fill rsp_
  // with two-beat slot transfers, and one slice alone sends its grants and line beats at four in six cycles.
  localparam int REQ_CREDITS = 5;                           // slice ingress FIFO, held by the top
  localparam int CFG_CREDITS = 4;                           // configuration unit's queue, held by the top
  localparam int WB_CREDITS = 5;                            // wb_ beats into a slice, held by the top
  localparam int SNP_CREDITS = 5;                           // top snoop queue of each slice, held by the slice
  localparam int MCREQ_CREDITS = 5;                         // top MC request queue of each slice, held by the slice
  localparam int RSP_CREDITS = 4;                           // top response queue of each slice (transfers), held by the slice

  // SLICE RESPONSE TRANSFER KINDS (slice to top)
  localparam logic [1:0] KIND_HEADER = 2'd0;                // a one-beat response (WB_GRANT, ERROR)
  localparam logic [1:0] KIND_LINE = 2'd1;                  // one data beat from the line buffer; rsp_last on the second
  localparam logic [1:0] KIND_SLOT = 2'd2;                  // the top sends both beats of a read-data buffer slot

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 5;
  localparam int TOP_CORE_CHAINS = 13;                      // 11,017 flops at the first synthesis, 8% more for B0
  localparam int TOP_MC_CHAINS = 1;                         // 896 flops at the first synthesis
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_MC_CHAINS;

  // REQUEST OPCODES (req_opcode)
  localparam logic [3:0] REQ_RD_SHARED = 4'h0;
  localparam logic [3:0] REQ_RD_UNIQUE = 4'h1;
  localparam logic [3:0] REQ_WRITEBACK = 4'h2;
  localparam logic [3:0] REQ_CFG_RD = 4'h8;
  localparam logic [3:0] REQ_CFG_WR = 4'h9;

  // SNOOP TYPES (snp_req_type)
  localparam logic SNP_SHARED = 1'b0;
  localparam logic SNP_INVALIDATE = 1'b1;

  // SNOOP RESPONSE OPCODES (snp_rsp_opcode)
  localparam logic [1:0] SRSP_CLEAN = 2'd0;
  localparam logic [1:0] SRSP_DIRTY = 2'd1;
  localparam logic [1:0] SRSP_COMP_ACK = 2'd2;

  // WRITEBACK DATA STATUS (wb_status)
  localparam logic WB_DATA = 1'b0;
  localparam logic WB_STALE = 1'b1;

  // RESPONSE OPCODES (rsp_opcode)
  localparam logic [2:0] RSP_DATA_SHARED = 3'd0;
  localparam logic [2:0] RSP_DATA_UNIQUE = 3'd1;
  localparam logic [2:0] RSP_WB_GRANT = 3'd2;
  localparam logic [2:0] RSP_CFG_ACK = 3'd3;
  localparam logic [2:0] RSP_CFG_DATA = 3'd4;
  localparam logic [2:0] RSP_ERROR = 3'd5;
  localparam logic [2:0] RSP_REJECT = 3'd6;

  // MEMORY-CONTROLLER OPCODES (mcreq_opcode) AND ANSWER STATUS (mcrd_status)
  localparam logic [1:0] MC_READ = 2'd0;
  localparam logic [1:0] MC_WRITE = 2'd1;
  localparam logic [1:0] MC_CANCEL = 2'd2;                  // reserved in A0, sent from B0 on
  localparam logic [1:0] MC_OK = 2'd0;
  localparam logic [1:0] MC_ERROR = 2'd1;
  localparam logic [1:0] MC_CANCELLED = 2'd2;               // only after a CANCEL, from B0 on

  // CONFIGURATION REGISTERS (req_addr[3:0])
  localparam logic [3:0] CFG_ID = 4'h0;
  localparam logic [3:0] CFG_SCRATCH = 4'h1;
  localparam logic [3:0] CFG_MC_ERRORS = 4'h2;
  localparam logic [3:0] CFG_LOST_WRITES = 4'h3;
  localparam logic [3:0] CFG_REQUESTS = 4'h4;
  localparam logic [CFG_W-1:0] ID_VALUE = 32'h4841_00A0;   // "HA", revision A0

  // SLICE SELECT: XOR fold of the line address into two bits
  function automatic logic [SLICE_W-1:0] slice_of(input logic [ADDR_W-1:0] addr);
    logic [SLICE_W-1:0] fold;
    fold = '0;
    for (int i = 0; i < ADDR_W / SLICE_W; i++) begin
      fold = fold ^ addr[i*SLICE_W +: SLICE_W];
    end
    return fold;
  endfunction

  // BUCKET HASH: XOR fold of the line address above the slice bits into nine bits
  function automatic logic [BUCKET_W-1:0] bucket_of(input logic [ADDR_W-1:0] addr);
    logic [BUCKET_W-1:0] fold;
    fold = addr[SLICE_W +: BUCKET_W];
    fold = fold ^ addr[SLICE_W+BUCKET_W +: BUCKET_W];
    fold = fold ^ addr[SLICE_W+2*BUCKET_W +: BUCKET_W];
    fold = fold ^ {{(4*BUCKET_W-ADDR_W+SLICE_W){1'b0}}, addr[ADDR_W-1:SLICE_W+3*BUCKET_W]};
    return fold;
  endfunction

endpackage
