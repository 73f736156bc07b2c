# typed in from ITU-T H.264, Advanced video coding for generic audiovisual services, clause 9.3

# rangeTabLPS[pStateIdx][qCodIRangeIdx], Table 9-44
RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

# transIdxLPS and transIdxMPS, Table 9-45
TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)
TRANS_IDX_MPS = tuple(min(state + 1, 62) for state in range(63)) + (63,)

NUM_CONTEXTS = 460
CTX_TERMINATE = 276

# ctxIdxOffset per syntax element and slice type, Table 9-34 (frame coded only)
OFFSET_MB_TYPE_I = 3
OFFSET_MB_SKIP_P = 11
OFFSET_MB_TYPE_P_PREFIX = 14
OFFSET_MB_TYPE_P_SUFFIX = 17
OFFSET_SUB_MB_TYPE_P = 21
OFFSET_MB_SKIP_B = 24
OFFSET_MB_TYPE_B_PREFIX = 27
OFFSET_MB_TYPE_B_SUFFIX = 32
OFFSET_SUB_MB_TYPE_B = 36
OFFSET_MVD = (40, 47)
OFFSET_REF_IDX = 54
OFFSET_MB_QP_DELTA = 60
OFFSET_INTRA_CHROMA = 64
OFFSET_PREV_INTRA_FLAG = 68
OFFSET_REM_INTRA_MODE = 69
OFFSET_CBP_LUMA = 73
OFFSET_CBP_CHROMA = 77
OFFSET_CODED_BLOCK_FLAG = 85
OFFSET_SIGNIFICANT = 105
OFFSET_LAST = 166
OFFSET_ABS_LEVEL = 227
OFFSET_TRANSFORM_8X8 = 399
OFFSET_SIGNIFICANT_8X8 = 402
OFFSET_LAST_8X8 = 417
OFFSET_ABS_LEVEL_8X8 = 426

# ctxBlockCatOffset for ctxBlockCat 0 to 4, Table 9-40 (cat 5 has its own ctxIdxOffset)
CAT_OFFSET_CODED_BLOCK_FLAG = (0, 4, 8, 12, 16)
CAT_OFFSET_SIGNIFICANT = (0, 15, 29, 44, 47)
CAT_OFFSET_ABS_LEVEL = (0, 10, 20, 30, 39)

# ctxIdxInc of significant_coeff_flag and last_significant_coeff_flag for frame coded
# 8x8 blocks by levelListIdx 0 to 62, Table 9-43
SIGNIFICANT_8X8_FRAME = (
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
)
LAST_8X8_FRAME = (
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8,
)

# mb_type of P slices, Table 9-37 (P_8x8ref0 has no CABAC bin string)
P_MB_TYPE_BINS = {
    0: (0, 0, 0),
    1: (0, 1, 1),
    2: (0, 1, 0),
    3: (0, 0, 1),
}
P_INTRA_PREFIX = (1,)

# mb_type of B slices, Table 9-37
B_MB_TYPE_BINS = {
    0: (0,),
    1: (1, 0, 0),
    2: (1, 0, 1),
    3: (1, 1, 0, 0, 0, 0),
    4: (1, 1, 0, 0, 0, 1),
    5: (1, 1, 0, 0, 1, 0),
    6: (1, 1, 0, 0, 1, 1),
    7: (1, 1, 0, 1, 0, 0),
    8: (1, 1, 0, 1, 0, 1),
    9: (1, 1, 0, 1, 1, 0),
    10: (1, 1, 0, 1, 1, 1),
    11: (1, 1, 1, 1, 1, 0),
    12: (1, 1, 1, 0, 0, 0, 0),
    13: (1, 1, 1, 0, 0, 0, 1),
    14: (1, 1, 1, 0, 0, 1, 0),
    15: (1, 1, 1, 0, 0, 1, 1),
    16: (1, 1, 1, 0, 1, 0, 0),
    17: (1, 1, 1, 0, 1, 0, 1),
    18: (1, 1, 1, 0, 1, 1, 0),
    19: (1, 1, 1, 0, 1, 1, 1),
    20: (1, 1, 1, 1, 0, 0, 0),
    21: (1, 1, 1, 1, 0, 0, 1),
    22: (1, 1, 1, 1, 1, 1),
}
B_INTRA_PREFIX = (1, 1, 1, 1, 0, 1)

# sub_mb_type of P and B slices, Table 9-38
P_SUB_MB_TYPE_BINS = {
    0: (1,),
    1: (0, 0),
    2: (0, 1, 1),
    3: (0, 1, 0),
}
B_SUB_MB_TYPE_BINS = {
    0: (0,),
    1: (1, 0, 0),
    2: (1, 0, 1),
    3: (1, 1, 0, 0, 0),
    4: (1, 1, 0, 0, 1),
    5: (1, 1, 0, 1, 0),
    6: (1, 1, 0, 1, 1),
    7: (1, 1, 1, 0, 0, 0),
    8: (1, 1, 1, 0, 0, 1),
    9: (1, 1, 1, 0, 1, 0),
    10: (1, 1, 1, 0, 1, 1),
    11: (1, 1, 1, 1, 0),
    12: (1, 1, 1, 1, 1),
}


def i_mb_type_bins(mb_type):
    # mb_type of I slices, Table 9-36, built from the I_16x16 fields of Table 7-11
    if mb_type == 0:
        return (0,)
    if mb_type == 25:
        return (1, 1)
    index = mb_type - 1
    pred_mode = index % 4
    cbp_chroma = (index // 4) % 3
    cbp_luma_flag = 1 if index >= 12 else 0
    bins = [1, 0, cbp_luma_flag]
    if cbp_chroma == 0:
        bins.append(0)
    else:
        bins += [1, 1 if cbp_chroma == 2 else 0]
    bins += [pred_mode >> 1, pred_mode & 1]
    return tuple(bins)


I_MB_TYPE_BINS = {mb_type: i_mb_type_bins(mb_type) for mb_type in range(26)}

# macroblock partitions of P and B mb_type, Tables 7-13 and 7-14:
# (number of partitions, partition width, partition height, prediction of each partition)
PRED_L0 = 1
PRED_L1 = 2
PRED_BI = 3
PRED_DIRECT = 0

P_MB_PARTITIONS = {
    0: (1, 16, 16, (PRED_L0,)),
    1: (2, 16, 8, (PRED_L0, PRED_L0)),
    2: (2, 8, 16, (PRED_L0, PRED_L0)),
    3: (4, 8, 8, None),
}

B_MB_PARTITIONS = {
    0: (None, 8, 8, (PRED_DIRECT,)),
    1: (1, 16, 16, (PRED_L0,)),
    2: (1, 16, 16, (PRED_L1,)),
    3: (1, 16, 16, (PRED_BI,)),
    4: (2, 16, 8, (PRED_L0, PRED_L0)),
    5: (2, 8, 16, (PRED_L0, PRED_L0)),
    6: (2, 16, 8, (PRED_L1, PRED_L1)),
    7: (2, 8, 16, (PRED_L1, PRED_L1)),
    8: (2, 16, 8, (PRED_L0, PRED_L1)),
    9: (2, 8, 16, (PRED_L0, PRED_L1)),
    10: (2, 16, 8, (PRED_L1, PRED_L0)),
    11: (2, 8, 16, (PRED_L1, PRED_L0)),
    12: (2, 16, 8, (PRED_L0, PRED_BI)),
    13: (2, 8, 16, (PRED_L0, PRED_BI)),
    14: (2, 16, 8, (PRED_L1, PRED_BI)),
    15: (2, 8, 16, (PRED_L1, PRED_BI)),
    16: (2, 16, 8, (PRED_BI, PRED_L0)),
    17: (2, 8, 16, (PRED_BI, PRED_L0)),
    18: (2, 16, 8, (PRED_BI, PRED_L1)),
    19: (2, 8, 16, (PRED_BI, PRED_L1)),
    20: (2, 16, 8, (PRED_BI, PRED_BI)),
    21: (2, 8, 16, (PRED_BI, PRED_BI)),
    22: (4, 8, 8, None),
}

# sub-macroblock partitions, Tables 7-17 and 7-18:
# (number of sub-partitions, width, height, prediction)
P_SUB_PARTITIONS = {
    0: (1, 8, 8, PRED_L0),
    1: (2, 8, 4, PRED_L0),
    2: (2, 4, 8, PRED_L0),
    3: (4, 4, 4, PRED_L0),
}
B_SUB_PARTITIONS = {
    0: (4, 4, 4, PRED_DIRECT),
    1: (1, 8, 8, PRED_L0),
    2: (1, 8, 8, PRED_L1),
    3: (1, 8, 8, PRED_BI),
    4: (2, 8, 4, PRED_L0),
    5: (2, 4, 8, PRED_L0),
    6: (2, 8, 4, PRED_L1),
    7: (2, 4, 8, PRED_L1),
    8: (2, 8, 4, PRED_BI),
    9: (2, 4, 8, PRED_BI),
    10: (4, 4, 4, PRED_L0),
    11: (4, 4, 4, PRED_L1),
    12: (4, 4, 4, PRED_BI),
}
