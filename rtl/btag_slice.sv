// ---------------------------------------------------------------------------
// btag_slice.sv : b-jet tagger slice, top level
// ---------------------------------------------------------------------------

module btag_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk0_valid,
  input  logic [63:0] trk0_data,
  input  logic        trk1_valid,
  input  logic [63:0] trk1_data,
  input  logic        jet_valid,
  input  logic [31:0] jet_data,
  output logic        dec_valid,
  output logic [31:0] dec_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 16'h0000;

  // ===========================================================================
  // Reset tree
  // ===========================================================================

  localparam int RX     = 0;
  localparam int CFG    = 1;
  localparam int LOADER = 2;
  localparam int PAIRS  = 3;
  localparam int LANE0  = 4;
  localparam int LANE1  = 5;
  localparam int RANKER = 6;
  localparam int SEEDS  = 7;
  localparam int FEAT   = 8;
  localparam int BDT    = 9;
  localparam int TX     = 10;
  localparam int UNITS  = 11;

  logic [UNITS-1:0] unit_rst_n;

  reset_tree #(.UNITS(UNITS)) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .unit_rst_n (unit_rst_n)
  );

  // ===========================================================================
  // Nets
  // ===========================================================================

  // Receiver events
  logic [1:0]        frame_drop;
  logic [1:0][1:0]   packet_discards;
  logic [1:0]        list_taken;
  logic [3:0]        status_valid;
  logic [3:0][11:0]  status_info;
  logic [1:0]        action_valid;
  logic [1:0]        action_write;
  logic [1:0][1:0]   action_space;
  logic [1:0][11:0]  action_address;
  logic [1:0][14:0]  action_data;
  logic              payload_valid;
  logic [3:0]        payload_index;
  logic [55:0]       payload_data;
  logic [1:0]        track_valid;
  logic [1:0][3:0]   track_index;
  logic [1:0][55:0]  track_data;
  logic [1:0]        list_abort_head;
  logic [1:0]        list_abort_tail;
  logic [1:0]        list_accept;
  logic [1:0][1:0]   slot_bank;
  logic [3:0]        list_tag;

  // Configuration
  logic [14:0]       cut_chi2;
  logic [7:0]        cut_dmin;
  logic [11:0]       cut_rmin;
  logic [9:0]        cut_disp;
  logic [7:0]        sigma_l;
  logic [15:0][7:0]  invsig;
  logic [15:0][3:0]  zcode;
  logic [5:0]        flags;
  logic [3:0]        push_valid;
  logic [3:0][31:0]  push_word;
  logic [3:0]        push_tree;
  logic [3:0][10:0]  push_tree_address;
  logic              table_write;
  logic [5:0]        table_row;
  logic [511:0]      table_data;

  // Loader
  logic [1:0]        write_valid;
  logic [1:0]        write_pair;
  logic [1:0][3:0]   write_track;
  logic [1:0][63:0]  write_data;
  logic [1:0]        sig_valid;
  logic [1:0][3:0]   sig_index;
  logic [1:0][9:0]   sig_value;
  logic [1:0]        sig_abort_head;
  logic [1:0]        sig_abort_tail;
  logic [1:0]        sig_accept;
  logic [1:0][1:0]   sig_bank;
  logic [3:0]        sig_tag;

  // Pair selector
  logic [1:0]        pair_valid;
  logic              pair_bank;
  logic [3:0]        pair_index;
  logic [3:0]        pair_track1;
  logic [3:0]        pair_track2;
  logic              pair_jet_valid;
  logic [3:0]        pair_jet_tag;
  logic [4:0]        pair_jet_tracks;
  logic [4:0]        pair_jet_displaced;

  // Lanes
  logic [1:0]        vertex_valid;
  logic [1:0][3:0]   vertex_index;
  logic [1:0]        vertex_nov;
  logic [1:0][13:0]  vertex_x;
  logic [1:0][13:0]  vertex_y;
  logic [1:0][14:0]  vertex_chi2;
  logic [1:0][11:0]  vertex_phi1;
  logic [1:0][11:0]  vertex_phi2;
  logic [1:0][8:0]   vertex_tanl1;
  logic [1:0][8:0]   vertex_tanl2;
  logic [1:0][9:0]   vertex_curv1;
  logic [1:0][9:0]   vertex_curv2;

  // Ranker
  logic              best_valid;
  logic [1:0]        best_present;
  logic [1:0][104:0] best_vertex;
  logic [4:0]        best_count;
  logic [3:0]        best_tag;
  logic [4:0]        best_tracks;
  logic [4:0]        best_displaced;

  // Seed queue
  logic              seed_pop;
  logic              seed_found;
  logic [7:0]        seed_pt;
  logic [5:0]        seed_eta;
  logic [7:0]        seed_phi;
  logic [5:0]        seed_z0;
  logic [1:0]        seed_drops;
  logic              seed_missing;

  // Features
  logic              feature_valid;
  logic [7:0][14:0]  feature;
  logic [7:0]        feature_pt;
  logic [5:0]        feature_eta;
  logic [5:0]        feature_z0;
  logic [4:0]        feature_tracks;
  logic [3:0]        feature_tag;
  logic [2:0]        feature_flags;

  // Tree evaluator and transmitter
  logic              handoff_valid;
  logic [7:0][14:0]  handoff_feature;
  logic [3:0]        handoff_tag;
  logic [2:0]        handoff_flags;
  logic              score_valid;
  logic [16:0]       score;
  logic              read_request;
  logic [10:0]       read_address;
  logic [15:0]       read_data;
  logic [1:0]        read_drops;
  logic              record_done;

  // ===========================================================================
  // Receiver and configuration
  // ===========================================================================

  trk_rx u_rx (
    .clk             (clk),
    .rst_n           (unit_rst_n[RX]),
    .trk0_valid      (trk0_valid),
    .trk0_data       (trk0_data),
    .trk1_valid      (trk1_valid),
    .trk1_data       (trk1_data),
    .frame_drop      (frame_drop),
    .packet_discards (packet_discards),
    .list_taken      (list_taken),
    .status_valid    (status_valid),
    .status_info     (status_info),
    .action_valid    (action_valid),
    .action_write    (action_write),
    .action_space    (action_space),
    .action_address  (action_address),
    .action_data     (action_data),
    .payload_valid   (payload_valid),
    .payload_index   (payload_index),
    .payload_data    (payload_data),
    .track_valid     (track_valid),
    .track_index     (track_index),
    .track_data      (track_data),
    .list_abort_head (list_abort_head),
    .list_abort_tail (list_abort_tail),
    .list_accept     (list_accept),
    .slot_bank       (slot_bank),
    .list_tag        (list_tag)
  );

  cfg_regs u_cfg (
    .clk               (clk),
    .rst_n             (unit_rst_n[CFG]),
    .scan_en           (scan_en),
    .frame_drop        (frame_drop),
    .packet_discards   (packet_discards),
    .list_taken        (list_taken),
    .status_valid      (status_valid),
    .status_info       (status_info),
    .action_valid      (action_valid),
    .action_write      (action_write),
    .action_space      (action_space),
    .action_address    (action_address),
    .action_data       (action_data),
    .payload_valid     (payload_valid),
    .payload_index     (payload_index),
    .payload_data      (payload_data),
    .seed_drops        (seed_drops),
    .seed_missing      (seed_missing),
    .read_drops        (read_drops),
    .record_done       (record_done),
    .header_next       (score_valid),
    .cut_chi2          (cut_chi2),
    .cut_dmin          (cut_dmin),
    .cut_rmin          (cut_rmin),
    .cut_disp          (cut_disp),
    .sigma_l           (sigma_l),
    .invsig            (invsig),
    .zcode             (zcode),
    .flags             (flags),
    .push_valid        (push_valid),
    .push_word         (push_word),
    .push_tree         (push_tree),
    .push_tree_address (push_tree_address),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_data        (table_data)
  );

  // ===========================================================================
  // Loader and pair selector
  // ===========================================================================

  trk_loader u_loader (
    .clk             (clk),
    .rst_n           (unit_rst_n[LOADER]),
    .track_valid     (track_valid),
    .track_index     (track_index),
    .track_data      (track_data),
    .slot_bank       (slot_bank),
    .list_abort_head (list_abort_head),
    .list_abort_tail (list_abort_tail),
    .list_accept     (list_accept),
    .list_tag        (list_tag),
    .invsig          (invsig),
    .zcode           (zcode),
    .write_valid     (write_valid),
    .write_pair      (write_pair),
    .write_track     (write_track),
    .write_data      (write_data),
    .sig_valid       (sig_valid),
    .sig_index       (sig_index),
    .sig_value       (sig_value),
    .sig_abort_head  (sig_abort_head),
    .sig_abort_tail  (sig_abort_tail),
    .sig_accept      (sig_accept),
    .sig_bank        (sig_bank),
    .sig_tag         (sig_tag)
  );

  pair_sel u_pairs (
    .clk            (clk),
    .rst_n          (unit_rst_n[PAIRS]),
    .scan_en        (scan_en),
    .cut_disp       (cut_disp),
    .sig_valid      (sig_valid),
    .sig_index      (sig_index),
    .sig_value      (sig_value),
    .sig_abort_head (sig_abort_head),
    .sig_abort_tail (sig_abort_tail),
    .sig_accept     (sig_accept),
    .sig_bank       (sig_bank),
    .sig_tag        (sig_tag),
    .pair_valid     (pair_valid),
    .pair_bank      (pair_bank),
    .pair_index     (pair_index),
    .pair_track1    (pair_track1),
    .pair_track2    (pair_track2),
    .jet_valid      (pair_jet_valid),
    .jet_tag        (pair_jet_tag),
    .jet_tracks     (pair_jet_tracks),
    .jet_displaced  (pair_jet_displaced)
  );

  // ===========================================================================
  // Fit lanes
  // ===========================================================================

  fit_lane u_lane0 (
    .clk          (clk),
    .rst_n        (unit_rst_n[LANE0]),
    .scan_en      (scan_en),
    .cut_dmin     (cut_dmin),
    .write_valid  (write_valid[0]),
    .write_pair   (write_pair[0]),
    .write_track  (write_track[0]),
    .write_data   (write_data[0]),
    .pair_valid   (pair_valid[0]),
    .pair_bank    (pair_bank),
    .pair_index   (pair_index),
    .pair_track1  (pair_track1),
    .pair_track2  (pair_track2),
    .vertex_valid (vertex_valid[0]),
    .vertex_index (vertex_index[0]),
    .vertex_nov   (vertex_nov[0]),
    .vertex_x     (vertex_x[0]),
    .vertex_y     (vertex_y[0]),
    .vertex_chi2  (vertex_chi2[0]),
    .vertex_phi1  (vertex_phi1[0]),
    .vertex_phi2  (vertex_phi2[0]),
    .vertex_tanl1 (vertex_tanl1[0]),
    .vertex_tanl2 (vertex_tanl2[0]),
    .vertex_curv1 (vertex_curv1[0]),
    .vertex_curv2 (vertex_curv2[0])
  );

  fit_lane u_lane1 (
    .clk          (clk),
    .rst_n        (unit_rst_n[LANE1]),
    .scan_en      (scan_en),
    .cut_dmin     (cut_dmin),
    .write_valid  (write_valid[1]),
    .write_pair   (write_pair[1]),
    .write_track  (write_track[1]),
    .write_data   (write_data[1]),
    .pair_valid   (pair_valid[1]),
    .pair_bank    (pair_bank),
    .pair_index   (pair_index),
    .pair_track1  (pair_track1),
    .pair_track2  (pair_track2),
    .vertex_valid (vertex_valid[1]),
    .vertex_index (vertex_index[1]),
    .vertex_nov   (vertex_nov[1]),
    .vertex_x     (vertex_x[1]),
    .vertex_y     (vertex_y[1]),
    .vertex_chi2  (vertex_chi2[1]),
    .vertex_phi1  (vertex_phi1[1]),
    .vertex_phi2  (vertex_phi2[1]),
    .vertex_tanl1 (vertex_tanl1[1]),
    .vertex_tanl2 (vertex_tanl2[1]),
    .vertex_curv1 (vertex_curv1[1]),
    .vertex_curv2 (vertex_curv2[1])
  );

  // ===========================================================================
  // Ranker, seeds, features
  // ===========================================================================

  vtx_ranker u_ranker (
    .clk            (clk),
    .rst_n          (unit_rst_n[RANKER]),
    .cut_chi2       (cut_chi2),
    .cut_rmin       (cut_rmin),
    .jet_valid      (pair_jet_valid),
    .jet_tag        (pair_jet_tag),
    .jet_tracks     (pair_jet_tracks),
    .jet_displaced  (pair_jet_displaced),
    .vertex_valid   (vertex_valid),
    .vertex_index   (vertex_index),
    .vertex_nov     (vertex_nov),
    .vertex_x       (vertex_x),
    .vertex_y       (vertex_y),
    .vertex_chi2    (vertex_chi2),
    .vertex_phi1    (vertex_phi1),
    .vertex_phi2    (vertex_phi2),
    .vertex_tanl1   (vertex_tanl1),
    .vertex_tanl2   (vertex_tanl2),
    .vertex_curv1   (vertex_curv1),
    .vertex_curv2   (vertex_curv2),
    .best_valid     (best_valid),
    .best_present   (best_present),
    .best_vertex    (best_vertex),
    .best_count     (best_count),
    .best_tag       (best_tag),
    .best_tracks    (best_tracks),
    .best_displaced (best_displaced)
  );

  seed_fifo u_seeds (
    .clk          (clk),
    .rst_n        (unit_rst_n[SEEDS]),
    .jet_valid    (jet_valid),
    .jet_data     (jet_data),
    .list_accept  (list_accept),
    .list_tag     (list_tag),
    .result_pop   (seed_pop),
    .result_found (seed_found),
    .result_pt    (seed_pt),
    .result_eta   (seed_eta),
    .result_phi   (seed_phi),
    .result_z0    (seed_z0),
    .seed_drops   (seed_drops),
    .seed_missing (seed_missing)
  );

  feat_unit u_feat (
    .clk            (clk),
    .rst_n          (unit_rst_n[FEAT]),
    .scan_en        (scan_en),
    .sigma_l        (sigma_l),
    .best_valid     (best_valid),
    .best_present   (best_present),
    .best_vertex    (best_vertex),
    .best_count     (best_count),
    .best_tag       (best_tag),
    .best_tracks    (best_tracks),
    .best_displaced (best_displaced),
    .seed_pop       (seed_pop),
    .seed_found     (seed_found),
    .seed_pt        (seed_pt),
    .seed_eta       (seed_eta),
    .seed_phi       (seed_phi),
    .seed_z0        (seed_z0),
    .feature_valid  (feature_valid),
    .feature        (feature),
    .feature_pt     (feature_pt),
    .feature_eta    (feature_eta),
    .feature_z0     (feature_z0),
    .feature_tracks (feature_tracks),
    .feature_tag    (feature_tag),
    .feature_flags  (feature_flags)
  );

  // ===========================================================================
  // Tree evaluator and transmitter
  // ===========================================================================

  bdt_eval u_bdt (
    .clk             (clk),
    .rst_n           (unit_rst_n[BDT]),
    .scan_en         (scan_en),
    .feature_valid   (feature_valid),
    .feature         (feature),
    .feature_pt      (feature_pt),
    .feature_eta     (feature_eta),
    .feature_z0      (feature_z0),
    .feature_tracks  (feature_tracks),
    .feature_tag     (feature_tag),
    .feature_flags   (feature_flags),
    .table_write     (table_write),
    .table_row       (table_row),
    .table_data      (table_data),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_data       (read_data),
    .handoff_valid   (handoff_valid),
    .handoff_feature (handoff_feature),
    .handoff_tag     (handoff_tag),
    .handoff_flags   (handoff_flags),
    .score_valid     (score_valid),
    .score           (score)
  );

  dec_tx u_tx (
    .clk               (clk),
    .rst_n             (unit_rst_n[TX]),
    .handoff_valid     (handoff_valid),
    .handoff_feature   (handoff_feature),
    .handoff_tag       (handoff_tag),
    .handoff_flags     (handoff_flags),
    .score_valid       (score_valid),
    .score             (score),
    .flags             (flags),
    .push_valid        (push_valid),
    .push_word         (push_word),
    .push_tree         (push_tree),
    .push_tree_address (push_tree_address),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_drops        (read_drops),
    .record_done       (record_done),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data)
  );

endmodule
