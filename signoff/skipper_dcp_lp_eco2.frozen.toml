# =============================================================================
# skipper_dcp_lp_eco2.frozen.toml: frozen table of functional ECO 2
# =============================================================================

# Written by scripts/eco_frozen.py (make GRADE=lpeco2 eco2_frozen) from the
# fill cells that the ECO removed, each under the added cell named beside it.

[frozen]
start  = "build/skipper_dcp_lp-lanes10/final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
except = [
  "FILLER_106_2476",  # fill under eco2_status_read_cell
  "FILLER_151_1586",  # fill under spare_g33_nor2_1
  "FILLER_151_1600",  # fill under spare_g33_nor2_1
  "FILLER_151_4963",  # fill under spare_g37_flop_0
  "FILLER_151_4985",  # fill under spare_g37_flop_0
  "FILLER_152_4082",  # fill under spare_g36_mux_0
  "FILLER_152_4104",  # fill under spare_g36_mux_0
  "FILLER_152_4979",  # fill under spare_g37_mux_0
  "FILLER_152_714",  # fill under spare_g32_buf_0
  "FILLER_152_718",  # fill under spare_g32_buf_0
  "FILLER_153_1607",  # fill under spare_g33_buf_0
  "FILLER_153_4071",  # fill under spare_g36_flop_0
  "FILLER_153_4093",  # fill under spare_g36_nand2_1
  "FILLER_153_4107",  # fill under spare_g36_nand2_1
  "FILLER_153_726",  # fill under spare_g32_flop_0
  "FILLER_153_748",  # fill under spare_g32_flop_0
  "FILLER_154_1589",  # fill under spare_g33_inv_0
  "FILLER_154_1591",  # fill under spare_g33_inv_0
  "FILLER_154_4095",  # fill under spare_g36_nand2_0
  "FILLER_154_4109",  # fill under spare_g36_nor2_0
  "FILLER_154_4975",  # fill under spare_g37_nand2_0
  "FILLER_154_710",  # fill under spare_g32_tie
  "FILLER_154_720",  # fill under spare_g32_tie
  "FILLER_155_1583",  # fill under spare_g33_tie
  "FILLER_155_1597",  # fill under spare_g33_tie
  "FILLER_155_4098",  # fill under spare_g36_tie
  "FILLER_155_4108",  # fill under spare_g36_inv_0
  "FILLER_155_4114",  # fill under spare_g36_buf_0
  "FILLER_155_726",  # fill under spare_g32_nand2_1
  "FILLER_155_735",  # fill under spare_g32_inv_1
  "FILLER_156_1602",  # fill under spare_g33_nand2_1
  "FILLER_156_1612",  # fill under spare_g33_inv_1
  "FILLER_156_4958",  # fill under spare_g37_nand2_1
  "FILLER_156_4980",  # fill under spare_g37_tie
  "FILLER_156_722",  # fill under spare_g32_nand2_0
  "FILLER_156_728",  # fill under spare_g32_inv_0
  "FILLER_156_730",  # fill under spare_g32_inv_0
  "FILLER_157_1611",  # fill under spare_g33_flop_0
  "FILLER_157_1633",  # fill under spare_g33_flop_0
  "FILLER_157_4976",  # fill under spare_g37_nor2_0
  "FILLER_157_4990",  # fill under spare_g37_buf_0
  "FILLER_158_699",  # fill under spare_g32_nor2_1
  "FILLER_158_721",  # fill under spare_g32_nor2_1
  "FILLER_160_1575",  # fill under spare_g33_mux_0
  "FILLER_160_1597",  # fill under spare_g33_mux_0
  "FILLER_171_2465",  # fill under eco2_address_low_cell
  "FILLER_177_2367",  # fill under eco2_read3_cell
  "FILLER_177_2389",  # fill under eco2_read0_cell
  "FILLER_178_2392",  # fill under eco2_read2_cell
  "FILLER_182_2410",  # fill under eco2_read1_cell
  "FILLER_18_2515",  # fill under eco2_not_complete_cell
  "FILLER_210_2257",  # fill under u_apb.status_saturated_reg[3]$_SDFFE_PP0P_
  "FILLER_210_2279",  # fill under u_apb.status_saturated_reg[3]$_SDFFE_PP0P_
  "FILLER_211_2239",  # fill under hold13980
  "FILLER_211_2243",  # fill under hold13980
  "FILLER_211_2272",  # fill under eco2_status3_cell
  "FILLER_212_2208",  # fill under u_apb.saturated_reg[2]$_SDFFE_PP0P_
  "FILLER_212_2230",  # fill under u_apb.saturated_reg[2]$_SDFFE_PP0P_
  "FILLER_212_2236",  # fill under u_apb.saturated_reg[2]$_SDFFE_PP0P_
  "FILLER_213_2222",  # fill under eco2_sticky2_cell
  "FILLER_213_2265",  # fill under eco2_status2_cell
  "FILLER_214_2176",  # fill under eco2_hold3_cell
  "FILLER_214_2182",  # fill under eco2_hold3_cell
  "FILLER_214_2254",  # fill under eco2_status0_cell
  "FILLER_214_2276",  # fill under u_apb.status_saturated_reg[2]$_SDFFE_PP0P_
  "FILLER_215_2163",  # fill under u_apb.status_hold_reg[8]$_DFFE_PP_
  "FILLER_215_2185",  # fill under u_apb.status_hold_reg[8]$_DFFE_PP_
  "FILLER_215_2195",  # fill under u_apb.status_hold_reg[8]$_DFFE_PP_
  "FILLER_215_2197",  # fill under u_apb.status_hold_reg[8]$_DFFE_PP_
  "FILLER_215_2233",  # fill under u_apb.status_saturated_reg[0]$_SDFFE_PP0P_
  "FILLER_215_2255",  # fill under u_apb.status_saturated_reg[0]$_SDFFE_PP0P_
  "FILLER_216_2125",  # fill under hold13981
  "FILLER_218_2200",  # fill under eco2_sticky0_cell
  "FILLER_218_2202",  # fill under eco2_sticky0_cell
  "FILLER_218_2238",  # fill under u_apb.status_hold_reg[5]$_DFFE_PP_
  "FILLER_218_2260",  # fill under u_apb.status_hold_reg[5]$_DFFE_PP_
  "FILLER_219_2180",  # fill under u_apb.saturated_reg[0]$_SDFFE_PP0P_
  "FILLER_219_2202",  # fill under u_apb.saturated_reg[0]$_SDFFE_PP0P_
  "FILLER_219_2216",  # fill under u_apb.saturated_reg[0]$_SDFFE_PP0P_
  "FILLER_220_2183",  # fill under eco2_hold1_cell
  "FILLER_221_2182",  # fill under u_apb.status_hold_reg[6]$_DFFE_PP_
  "FILLER_221_2204",  # fill under u_apb.status_hold_reg[6]$_DFFE_PP_
  "FILLER_221_2210",  # fill under u_apb.status_hold_reg[6]$_DFFE_PP_
  "FILLER_221_2212",  # fill under u_apb.status_hold_reg[6]$_DFFE_PP_
  "FILLER_221_2254",  # fill under u_apb.status_saturated_reg[1]$_SDFFE_PP0P_
  "FILLER_221_2276",  # fill under u_apb.status_saturated_reg[1]$_SDFFE_PP0P_
  "FILLER_223_2183",  # fill under u_apb.status_hold_reg[7]$_DFFE_PP_
  "FILLER_223_2205",  # fill under u_apb.status_hold_reg[7]$_DFFE_PP_
  "FILLER_223_2211",  # fill under u_apb.status_hold_reg[7]$_DFFE_PP_
  "FILLER_223_2255",  # fill under eco2_status1_cell
  "FILLER_224_2186",  # fill under eco2_hold2_cell
  "FILLER_224_2208",  # fill under eco2_sticky3_cell
  "FILLER_224_2232",  # fill under eco2_status2_mux_cell
  "FILLER_224_2242",  # fill under eco2_status2_mux_cell
  "FILLER_224_2247",  # fill under eco2_status0_mux_cell
  "FILLER_225_2195",  # fill under u_apb.saturated_reg[3]$_SDFFE_PP0P_
  "FILLER_225_2217",  # fill under u_apb.saturated_reg[3]$_SDFFE_PP0P_
  "FILLER_225_2226",  # fill under eco2_sticky1_cell
  "FILLER_225_2248",  # fill under eco2_status1_mux_cell
  "FILLER_226_2218",  # fill under u_apb.saturated_reg[1]$_SDFFE_PP0P_
  "FILLER_226_2240",  # fill under u_apb.saturated_reg[1]$_SDFFE_PP0P_
  "FILLER_226_2242",  # fill under u_apb.saturated_reg[1]$_SDFFE_PP0P_
  "FILLER_228_2214",  # fill under eco2_hold0_mux_cell
  "FILLER_229_2209",  # fill under eco2_hold3_mux_cell
  "FILLER_230_2229",  # fill under eco2_hold1_mux_cell
  "FILLER_248_2801",  # fill under hold13982
  "FILLER_248_2805",  # fill under hold13982
  "FILLER_262_112",  # fill under spare_g17_flop_0
  "FILLER_262_134",  # fill under spare_g17_flop_0
  "FILLER_262_2229",  # fill under spare_g04_nand2_0
  "FILLER_262_2239",  # fill under spare_g04_nand2_0
  "FILLER_262_2244",  # fill under spare_g04_nand2_1
  "FILLER_262_3050",  # fill under spare_g06_buf_0
  "FILLER_262_3457",  # fill under spare_g07_buf_0
  "FILLER_262_3463",  # fill under spare_g07_buf_0
  "FILLER_262_5532",  # fill under spare_g21_flop_0
  "FILLER_262_5554",  # fill under spare_g21_flop_0
  "FILLER_263_134",  # fill under spare_g17_buf_0
  "FILLER_263_2246",  # fill under spare_g04_buf_0
  "FILLER_263_2250",  # fill under spare_g04_buf_0
  "FILLER_263_3037",  # fill under spare_g06_nor2_0
  "FILLER_263_3051",  # fill under spare_g06_nor2_0
  "FILLER_263_3053",  # fill under spare_g06_nor2_0
  "FILLER_263_3447",  # fill under spare_g07_mux_0
  "FILLER_263_3457",  # fill under spare_g07_mux_0
  "FILLER_263_5554",  # fill under spare_g21_buf_0
  "FILLER_264_134",  # fill under spare_g17_nand2_0
  "FILLER_264_2256",  # fill under spare_g04_nor2_0
  "FILLER_264_2633",  # fill under spare_g05_nand2_1
  "FILLER_264_2647",  # fill under spare_g05_nand2_1
  "FILLER_264_3039",  # fill under spare_g06_nand2_1
  "FILLER_264_3049",  # fill under spare_g06_nand2_1
  "FILLER_264_3051",  # fill under spare_g06_nand2_1
  "FILLER_264_3451",  # fill under spare_g07_tie
  "FILLER_264_3467",  # fill under spare_g07_nor2_0
  "FILLER_264_5554",  # fill under spare_g21_nand2_0
  "FILLER_265_112",  # fill under spare_g17_nor2_0
  "FILLER_265_134",  # fill under spare_g17_tie
  "FILLER_265_2245",  # fill under spare_g04_tie
  "FILLER_265_2645",  # fill under spare_g05_tie
  "FILLER_265_2667",  # fill under spare_g05_buf_0
  "FILLER_265_2689",  # fill under spare_g05_flop_0
  "FILLER_265_3027",  # fill under spare_g06_nand2_0
  "FILLER_265_3049",  # fill under spare_g06_tie
  "FILLER_265_5554",  # fill under spare_g21_tie
  "FILLER_266_134",  # fill under spare_g17_nor2_1
  "FILLER_266_2242",  # fill under spare_g04_inv_0
  "FILLER_266_3459",  # fill under spare_g07_nand2_0
  "FILLER_266_3467",  # fill under spare_g07_inv_1
  "FILLER_266_5554",  # fill under spare_g21_nor2_1
  "FILLER_267_134",  # fill under spare_g17_mux_0
  "FILLER_267_2225",  # fill under spare_g04_nor2_1
  "FILLER_267_2235",  # fill under spare_g04_nor2_1
  "FILLER_267_2655",  # fill under spare_g05_mux_0
  "FILLER_267_3058",  # fill under spare_g06_mux_0
  "FILLER_267_3449",  # fill under spare_g07_nor2_1
  "FILLER_267_3471",  # fill under spare_g07_flop_0
  "FILLER_267_5554",  # fill under spare_g21_mux_0
  "FILLER_268_2634",  # fill under spare_g05_inv_1
  "FILLER_268_2648",  # fill under spare_g05_inv_1
  "FILLER_269_2235",  # fill under spare_g04_mux_0
  "FILLER_269_2245",  # fill under spare_g04_mux_0
  "FILLER_271_3032",  # fill under spare_g06_flop_0
  "FILLER_271_3054",  # fill under spare_g06_flop_0
  "FILLER_275_2236",  # fill under spare_g04_flop_0
  "FILLER_275_2258",  # fill under spare_g04_flop_0
  "FILLER_295_2306",  # fill under eco2_sticky2_next_cell
  "FILLER_296_2312",  # fill under eco2_sticky0_next_cell
  "FILLER_298_2305",  # fill under eco2_sticky1_next_cell
  "FILLER_298_2315",  # fill under eco2_sticky1_next_cell
  "FILLER_298_2317",  # fill under eco2_sticky1_next_cell
  "FILLER_299_2299",  # fill under eco2_sticky3_next_cell
  "FILLER_2_2556",  # fill under eco2_address_high_cell
  "FILLER_309_2161",  # fill under eco2_keep0_cell
  "FILLER_312_2162",  # fill under eco2_keep1_cell
  "FILLER_349_1820",  # fill under spare_g27_flop_0
  "FILLER_349_1842",  # fill under spare_g27_flop_0
  "FILLER_349_3872",  # fill under spare_g28_mux_0
  "FILLER_350_1361",  # fill under spare_g26_nor2_1
  "FILLER_350_3875",  # fill under spare_g28_nor2_0
  "FILLER_350_4307",  # fill under spare_g29_buf_0
  "FILLER_350_4321",  # fill under spare_g29_buf_0
  "FILLER_350_476",  # fill under spare_g24_buf_0
  "FILLER_350_4769",  # fill under spare_g30_flop_0
  "FILLER_350_4791",  # fill under spare_g30_flop_0
  "FILLER_350_498",  # fill under spare_g24_buf_0
  "FILLER_350_940",  # fill under spare_g25_nor2_0
  "FILLER_351_3884",  # fill under spare_g28_nand2_1
  "FILLER_351_4319",  # fill under spare_g29_inv_1
  "FILLER_351_486",  # fill under spare_g24_nor2_0
  "FILLER_351_5193",  # fill under spare_g31_mux_0
  "FILLER_351_926",  # fill under spare_g25_nor2_1
  "FILLER_351_932",  # fill under spare_g25_nor2_1
  "FILLER_352_1369",  # fill under spare_g26_nand2_1
  "FILLER_352_1383",  # fill under spare_g26_inv_1
  "FILLER_352_1385",  # fill under spare_g26_inv_1
  "FILLER_352_1388",  # fill under spare_g26_mux_0
  "FILLER_352_1394",  # fill under spare_g26_mux_0
  "FILLER_352_1396",  # fill under spare_g26_mux_0
  "FILLER_352_1792",  # fill under spare_g27_buf_0
  "FILLER_352_1806",  # fill under spare_g27_inv_0
  "FILLER_352_3865",  # fill under spare_g28_nand2_0
  "FILLER_352_3879",  # fill under spare_g28_tie
  "FILLER_352_3885",  # fill under spare_g28_tie
  "FILLER_352_4308",  # fill under spare_g29_tie
  "FILLER_352_4331",  # fill under spare_g29_inv_0
  "FILLER_352_4333",  # fill under spare_g29_inv_0
  "FILLER_352_4739",  # fill under spare_g30_mux_0
  "FILLER_352_4761",  # fill under spare_g30_nand2_1
  "FILLER_352_480",  # fill under spare_g24_tie
  "FILLER_352_510",  # fill under spare_g24_flop_0
  "FILLER_352_5194",  # fill under spare_g31_nand2_1
  "FILLER_352_532",  # fill under spare_g24_flop_0
  "FILLER_352_948",  # fill under spare_g25_inv_1
  "FILLER_353_1337",  # fill under spare_g26_flop_0
  "FILLER_353_1359",  # fill under spare_g26_nand2_0
  "FILLER_353_1373",  # fill under spare_g26_tie
  "FILLER_353_1382",  # fill under spare_g26_inv_0
  "FILLER_353_1800",  # fill under spare_g27_nand2_1
  "FILLER_353_1810",  # fill under spare_g27_nand2_1
  "FILLER_353_1812",  # fill under spare_g27_nand2_1
  "FILLER_353_1816",  # fill under spare_g27_tie
  "FILLER_353_1830",  # fill under spare_g27_nor2_0
  "FILLER_353_4340",  # fill under spare_g29_mux_0
  "FILLER_353_4762",  # fill under spare_g30_tie
  "FILLER_353_5181",  # fill under spare_g31_tie
  "FILLER_353_5203",  # fill under spare_g31_tie
  "FILLER_353_926",  # fill under spare_g25_tie
  "FILLER_353_936",  # fill under spare_g25_tie
  "FILLER_353_953",  # fill under spare_g25_nand2_1
  "FILLER_354_1800",  # fill under spare_g27_nor2_1
  "FILLER_354_1810",  # fill under spare_g27_nor2_1
  "FILLER_354_1812",  # fill under spare_g27_nor2_1
  "FILLER_354_2179",  # fill under eco2_entry1_cell
  "FILLER_354_4757",  # fill under spare_g30_nor2_0
  "FILLER_354_489",  # fill under spare_g24_nor2_1
  "FILLER_354_495",  # fill under spare_g24_nor2_1
  "FILLER_354_5194",  # fill under spare_g31_nor2_1
  "FILLER_354_944",  # fill under spare_g25_inv_0
  "FILLER_354_946",  # fill under spare_g25_inv_0
  "FILLER_354_953",  # fill under spare_g25_mux_0
  "FILLER_355_2054",  # fill under eco2_set0_cell
  "FILLER_355_2190",  # fill under eco2_entry0_cell
  "FILLER_355_2204",  # fill under eco2_entry0_cell
  "FILLER_355_3880",  # fill under spare_g28_inv_0
  "FILLER_355_3884",  # fill under spare_g28_inv_0
  "FILLER_355_4306",  # fill under spare_g29_nand2_0
  "FILLER_355_4762",  # fill under spare_g30_buf_0
  "FILLER_355_497",  # fill under spare_g24_nand2_1
  "FILLER_355_5186",  # fill under spare_g31_flop_0
  "FILLER_355_5208",  # fill under spare_g31_flop_0
  "FILLER_355_898",  # fill under spare_g25_flop_0
  "FILLER_355_920",  # fill under spare_g25_flop_0
  "FILLER_356_1357",  # fill under spare_g26_buf_0
  "FILLER_356_1379",  # fill under spare_g26_buf_0
  "FILLER_356_1819",  # fill under spare_g27_mux_0
  "FILLER_356_1866",  # fill under eco2_set3_cell
  "FILLER_356_1880",  # fill under eco2_set3_cell
  "FILLER_356_1979",  # fill under eco2_set1_cell
  "FILLER_356_1993",  # fill under eco2_set2_cell
  "FILLER_356_1999",  # fill under eco2_set2_cell
  "FILLER_356_4313",  # fill under spare_g29_nor2_0
  "FILLER_356_4335",  # fill under spare_g29_flop_0
  "FILLER_356_923",  # fill under spare_g25_buf_0
  "FILLER_356_933",  # fill under spare_g25_buf_0
  "FILLER_356_935",  # fill under spare_g25_buf_0
  "FILLER_359_3870",  # fill under spare_g28_flop_0
  "FILLER_359_3892",  # fill under spare_g28_flop_0
  "FILLER_359_664",  # fill under eco2_clamped_cell
  "FILLER_370_680",  # fill under eco2_over_n_cell
  "FILLER_373_649",  # fill under eco2_out_saturated_mux_cell
  "FILLER_373_671",  # fill under eco2_saturated_cell
  "FILLER_373_681",  # fill under eco2_saturated_cell
  "FILLER_389_666",  # fill under u_predictor.out_saturated$_DFFE_PP_
  "FILLER_389_688",  # fill under u_predictor.out_saturated$_DFFE_PP_
  "FILLER_391_673",  # fill under eco2_out_saturated_cell
  "FILLER_438_2641",  # fill under spare_g09_flop_0
  "FILLER_438_2663",  # fill under spare_g09_flop_0
  "FILLER_439_134",  # fill under spare_g18_mux_0
  "FILLER_439_2642",  # fill under spare_g09_mux_0
  "FILLER_439_3445",  # fill under spare_g11_mux_0
  "FILLER_439_5554",  # fill under spare_g22_mux_0
  "FILLER_440_134",  # fill under spare_g18_nor2_1
  "FILLER_440_2213",  # fill under spare_g08_buf_0
  "FILLER_440_2235",  # fill under spare_g08_nand2_1
  "FILLER_440_2241",  # fill under spare_g08_nand2_1
  "FILLER_440_2243",  # fill under spare_g08_nand2_1
  "FILLER_440_2637",  # fill under spare_g09_nor2_0
  "FILLER_440_3453",  # fill under spare_g11_nor2_1
  "FILLER_440_3463",  # fill under spare_g11_nor2_1
  "FILLER_440_5554",  # fill under spare_g22_nor2_1
  "FILLER_441_112",  # fill under spare_g18_nor2_0
  "FILLER_441_134",  # fill under spare_g18_tie
  "FILLER_441_2213",  # fill under spare_g08_nand2_0
  "FILLER_441_2235",  # fill under spare_g08_tie
  "FILLER_441_2644",  # fill under spare_g09_tie
  "FILLER_441_3027",  # fill under spare_g10_mux_0
  "FILLER_441_3041",  # fill under spare_g10_nor2_0
  "FILLER_441_3454",  # fill under spare_g11_tie
  "FILLER_441_5554",  # fill under spare_g22_tie
  "FILLER_442_134",  # fill under spare_g18_nand2_0
  "FILLER_442_2213",  # fill under spare_g08_inv_0
  "FILLER_442_2642",  # fill under spare_g09_nand2_0
  "FILLER_442_3042",  # fill under spare_g10_inv_0
  "FILLER_442_3046",  # fill under spare_g10_inv_0
  "FILLER_442_3055",  # fill under spare_g10_tie
  "FILLER_442_3069",  # fill under spare_g10_buf_0
  "FILLER_442_3439",  # fill under spare_g11_nand2_0
  "FILLER_442_3461",  # fill under spare_g11_nand2_0
  "FILLER_442_3467",  # fill under spare_g11_buf_0
  "FILLER_442_5554",  # fill under spare_g22_nand2_0
  "FILLER_443_134",  # fill under spare_g18_buf_0
  "FILLER_443_2235",  # fill under spare_g08_nor2_0
  "FILLER_443_3052",  # fill under spare_g10_nand2_0
  "FILLER_443_3447",  # fill under spare_g11_inv_1
  "FILLER_443_5554",  # fill under spare_g22_buf_0
  "FILLER_444_112",  # fill under spare_g18_flop_0
  "FILLER_444_134",  # fill under spare_g18_flop_0
  "FILLER_444_2235",  # fill under spare_g08_mux_0
  "FILLER_444_5532",  # fill under spare_g22_flop_0
  "FILLER_444_5554",  # fill under spare_g22_flop_0
  "FILLER_445_2213",  # fill under spare_g08_flop_0
  "FILLER_445_2235",  # fill under spare_g08_flop_0
  "FILLER_445_3438",  # fill under spare_g11_flop_0
  "FILLER_445_3460",  # fill under spare_g11_flop_0
  "FILLER_447_3027",  # fill under spare_g10_flop_0
  "FILLER_447_3049",  # fill under spare_g10_flop_0
  "FILLER_447_3063",  # fill under spare_g10_flop_0
  "FILLER_4_2543",  # fill under eco2_ready_cell
  "FILLER_547_4084",  # fill under spare_g38_flop_0
  "FILLER_547_4106",  # fill under spare_g38_flop_0
  "FILLER_547_4974",  # fill under spare_g39_flop_0
  "FILLER_547_4996",  # fill under spare_g39_flop_0
  "FILLER_548_709",  # fill under spare_g34_buf_0
  "FILLER_548_719",  # fill under spare_g34_buf_0
  "FILLER_548_721",  # fill under spare_g34_buf_0
  "FILLER_549_1599",  # fill under spare_g35_nor2_0
  "FILLER_549_1621",  # fill under spare_g35_flop_0
  "FILLER_549_4093",  # fill under spare_g38_nor2_1
  "FILLER_549_697",  # fill under spare_g34_inv_1
  "FILLER_550_1573",  # fill under spare_g35_nand2_1
  "FILLER_550_1595",  # fill under spare_g35_tie
  "FILLER_550_4078",  # fill under spare_g38_nor2_0
  "FILLER_550_4100",  # fill under spare_g38_tie
  "FILLER_550_4969",  # fill under spare_g39_nand2_0
  "FILLER_550_4991",  # fill under spare_g39_nor2_1
  "FILLER_551_4098",  # fill under spare_g38_inv_0
  "FILLER_551_4102",  # fill under spare_g38_inv_0
  "FILLER_551_4970",  # fill under spare_g39_buf_0
  "FILLER_551_4983",  # fill under spare_g39_tie
  "FILLER_551_713",  # fill under spare_g34_tie
  "FILLER_552_4091",  # fill under spare_g38_nand2_0
  "FILLER_552_4984",  # fill under spare_g39_nor2_0
  "FILLER_552_705",  # fill under spare_g34_nor2_0
  "FILLER_552_715",  # fill under spare_g34_nor2_0
  "FILLER_552_717",  # fill under spare_g34_nor2_0
  "FILLER_552_721",  # fill under spare_g34_nand2_1
  "FILLER_552_743",  # fill under spare_g34_flop_0
  "FILLER_553_1585",  # fill under spare_g35_nor2_1
  "FILLER_553_1602",  # fill under spare_g35_mux_0
  "FILLER_553_4077",  # fill under spare_g38_mux_0
  "FILLER_553_4099",  # fill under spare_g38_mux_0
  "FILLER_553_4105",  # fill under spare_g38_mux_0
  "FILLER_553_4964",  # fill under spare_g39_mux_0
  "FILLER_553_4986",  # fill under spare_g39_mux_0
  "FILLER_615_2232",  # fill under spare_g12_mux_0
  "FILLER_615_3032",  # fill under spare_g14_nor2_1
  "FILLER_615_3054",  # fill under spare_g14_nor2_1
  "FILLER_616_134",  # fill under spare_g19_mux_0
  "FILLER_616_2238",  # fill under spare_g12_nor2_1
  "FILLER_616_2631",  # fill under spare_g13_nand2_1
  "FILLER_616_2653",  # fill under spare_g13_nor2_1
  "FILLER_616_3040",  # fill under spare_g14_nand2_1
  "FILLER_616_3439",  # fill under spare_g15_nor2_0
  "FILLER_616_3461",  # fill under spare_g15_nor2_0
  "FILLER_616_5547",  # fill under spare_g23_mux_0
  "FILLER_617_134",  # fill under spare_g19_nor2_1
  "FILLER_617_2645",  # fill under spare_g13_tie
  "FILLER_617_3428",  # fill under spare_g15_flop_0
  "FILLER_617_3450",  # fill under spare_g15_flop_0
  "FILLER_617_3454",  # fill under spare_g15_flop_0
  "FILLER_617_5561",  # fill under spare_g23_nor2_1
  "FILLER_618_112",  # fill under spare_g19_nor2_0
  "FILLER_618_134",  # fill under spare_g19_tie
  "FILLER_618_2242",  # fill under spare_g12_tie
  "FILLER_618_2657",  # fill under spare_g13_inv_0
  "FILLER_618_2659",  # fill under spare_g13_inv_0
  "FILLER_618_3068",  # fill under spare_g14_inv_0
  "FILLER_618_3444",  # fill under spare_g15_nand2_0
  "FILLER_618_3458",  # fill under spare_g15_tie
  "FILLER_618_3467",  # fill under spare_g15_nand2_1
  "FILLER_618_5535",  # fill under spare_g23_nor2_0
  "FILLER_618_5557",  # fill under spare_g23_tie
  "FILLER_619_134",  # fill under spare_g19_nand2_0
  "FILLER_619_2227",  # fill under spare_g12_nand2_0
  "FILLER_619_2241",  # fill under spare_g12_nand2_0
  "FILLER_619_3054",  # fill under spare_g14_tie
  "FILLER_619_3452",  # fill under spare_g15_nor2_1
  "FILLER_619_3470",  # fill under spare_g15_buf_0
  "FILLER_619_5550",  # fill under spare_g23_nand2_0
  "FILLER_620_134",  # fill under spare_g19_buf_0
  "FILLER_620_2213",  # fill under spare_g12_flop_0
  "FILLER_620_2235",  # fill under spare_g12_nand2_1
  "FILLER_620_2241",  # fill under spare_g12_nand2_1
  "FILLER_620_2243",  # fill under spare_g12_nand2_1
  "FILLER_620_5554",  # fill under spare_g23_buf_0
  "FILLER_621_112",  # fill under spare_g19_flop_0
  "FILLER_621_134",  # fill under spare_g19_flop_0
  "FILLER_621_2228",  # fill under spare_g12_buf_0
  "FILLER_621_2242",  # fill under spare_g12_buf_0
  "FILLER_621_3055",  # fill under spare_g14_mux_0
  "FILLER_621_3458",  # fill under spare_g15_mux_0
  "FILLER_621_5532",  # fill under spare_g23_flop_0
  "FILLER_621_5554",  # fill under spare_g23_flop_0
  "FILLER_622_2614",  # fill under spare_g13_flop_0
  "FILLER_622_2636",  # fill under spare_g13_buf_0
  "FILLER_624_3052",  # fill under spare_g14_flop_0
  "FILLER_624_3074",  # fill under spare_g14_flop_0
  "FILLER_82_2232",  # fill under spare_g00_flop_0
  "FILLER_82_2254",  # fill under spare_g00_flop_0
  "FILLER_82_2256",  # fill under spare_g00_flop_0
  "FILLER_85_112",  # fill under spare_g16_flop_0
  "FILLER_85_134",  # fill under spare_g16_flop_0
  "FILLER_85_2632",  # fill under spare_g01_mux_0
  "FILLER_85_2646",  # fill under spare_g01_inv_1
  "FILLER_85_3443",  # fill under spare_g03_flop_0
  "FILLER_85_3465",  # fill under spare_g03_flop_0
  "FILLER_85_5532",  # fill under spare_g20_flop_0
  "FILLER_85_5554",  # fill under spare_g20_flop_0
  "FILLER_86_134",  # fill under spare_g16_buf_0
  "FILLER_86_2235",  # fill under spare_g00_nor2_0
  "FILLER_86_2637",  # fill under spare_g01_nand2_0
  "FILLER_86_3449",  # fill under spare_g03_buf_0
  "FILLER_86_3463",  # fill under spare_g03_buf_0
  "FILLER_86_5554",  # fill under spare_g20_buf_0
  "FILLER_87_134",  # fill under spare_g16_nand2_0
  "FILLER_87_2213",  # fill under spare_g00_nor2_1
  "FILLER_87_2235",  # fill under spare_g00_nor2_1
  "FILLER_87_2239",  # fill under spare_g00_nand2_0
  "FILLER_87_2516",  # fill under eco2_address_clear_cell
  "FILLER_87_3033",  # fill under spare_g02_nor2_0
  "FILLER_87_3055",  # fill under spare_g02_nor2_0
  "FILLER_87_3440",  # fill under spare_g03_nand2_0
  "FILLER_87_3462",  # fill under spare_g03_nand2_0
  "FILLER_87_5557",  # fill under spare_g20_nand2_0
  "FILLER_88_112",  # fill under spare_g16_nor2_0
  "FILLER_88_134",  # fill under spare_g16_tie
  "FILLER_88_2234",  # fill under spare_g00_tie
  "FILLER_88_2633",  # fill under spare_g01_nand2_1
  "FILLER_88_2639",  # fill under spare_g01_nand2_1
  "FILLER_88_2652",  # fill under spare_g01_tie
  "FILLER_88_2664",  # fill under spare_g01_buf_0
  "FILLER_88_3020",  # fill under spare_g02_mux_0
  "FILLER_88_3042",  # fill under spare_g02_tie
  "FILLER_88_3064",  # fill under spare_g02_nor2_1
  "FILLER_88_3438",  # fill under spare_g03_nand2_1
  "FILLER_88_3460",  # fill under spare_g03_tie
  "FILLER_88_3467",  # fill under spare_g03_nor2_1
  "FILLER_88_5554",  # fill under spare_g20_tie
  "FILLER_89_134",  # fill under spare_g16_nor2_1
  "FILLER_89_3057",  # fill under spare_g02_inv_0
  "FILLER_89_3059",  # fill under spare_g02_inv_0
  "FILLER_89_3456",  # fill under spare_g03_nor2_0
  "FILLER_89_5554",  # fill under spare_g20_nor2_1
  "FILLER_90_134",  # fill under spare_g16_mux_0
  "FILLER_90_2648",  # fill under spare_g01_nor2_0
  "FILLER_90_5554",  # fill under spare_g20_mux_0
  "FILLER_93_3041",  # fill under spare_g02_flop_0
  "FILLER_93_3063",  # fill under spare_g02_flop_0
  "FILLER_94_2617",  # fill under spare_g01_flop_0
  "FILLER_94_2639",  # fill under spare_g01_flop_0
  "FILLER_94_2653",  # fill under spare_g01_flop_0
]
reason = "functional ECO 2 keeps the placement, pins, pin order and outline of release 2.1; it removes only fill under the cells that it adds"
