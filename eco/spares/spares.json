{
    "group": [
        ["dff0",   "sg13g2_sdfrbpq_1"],
        ["dff1",   "sg13g2_sdfrbpq_1"],
        ["mux",    "sg13g2_mux2_1"],
        ["xor",    "sg13g2_xor2_1"],
        ["buf4",   "sg13g2_buf_4"],
        ["a21oi",  "sg13g2_a21oi_1"],
        ["o21ai",  "sg13g2_o21ai_1"],
        ["buf2_0", "sg13g2_buf_2"],
        ["buf2_1", "sg13g2_buf_2"],
        ["nand0",  "sg13g2_nand2_1"],
        ["nand1",  "sg13g2_nand2_1"],
        ["nor0",   "sg13g2_nor2_1"],
        ["nor1",   "sg13g2_nor2_1"],
        ["inv0",   "sg13g2_inv_2"],
        ["inv1",   "sg13g2_inv_2"],
        ["tielo",  "sg13g2_tielo"],
        ["tiehi",  "sg13g2_tiehi"],
        ["diode0", "sg13g2_antennanp"],
        ["diode1", "sg13g2_antennanp"]
    ],
    "window_um": 30.0,
    "levels": {
        "layer_pair": {
            "row_pitch_um": 200.0,
            "column_pitch_um": 400.0,
            "bound_um": 200.0,
            "max_share": 0.035,
            "soft_blockages": true,
            "survey_step_sites": 6,
            "survey_step_rows": 1
        },
        "hitorg": {
            "row_pitch_um": 300.0,
            "column_pitch_um": 600.0,
            "bound_um": 300.0,
            "max_share": 0.06,
            "soft_blockages": true,
            "survey_step_sites": 12,
            "survey_step_rows": 2
        }
    }
}
