module jsu_top (tower_valid,
    jet_valid,
    trk_in_valid);
 input tower_valid;
 output jet_valid;
 input trk_in_valid;
endmodule
