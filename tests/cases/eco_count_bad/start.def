VERSION 5.8 ;
DESIGN opm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 110 ;
    - cell_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_1 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - cell_3 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - cell_5 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - cell_6 BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - cell_7 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - cell_8 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - cell_9 BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - cell_10 BUFx2_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - cell_11 BUFx2_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - cell_12 BUFx2_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - cell_13 BUFx2_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - cell_14 BUFx2_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - cell_15 BUFx2_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - cell_16 BUFx2_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - cell_17 BUFx2_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - cell_18 BUFx2_ASAP7_75t_R + PLACED ( 18000 0 ) N ;
    - cell_19 BUFx2_ASAP7_75t_R + PLACED ( 19000 0 ) N ;
    - cell_20 BUFx2_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - cell_21 BUFx2_ASAP7_75t_R + PLACED ( 21000 0 ) N ;
    - cell_22 BUFx2_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
    - cell_23 BUFx2_ASAP7_75t_R + PLACED ( 23000 0 ) N ;
    - cell_24 BUFx2_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - cell_25 BUFx2_ASAP7_75t_R + PLACED ( 25000 0 ) N ;
    - cell_26 BUFx2_ASAP7_75t_R + PLACED ( 26000 0 ) N ;
    - cell_27 BUFx2_ASAP7_75t_R + PLACED ( 27000 0 ) N ;
    - cell_28 BUFx2_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - cell_29 BUFx2_ASAP7_75t_R + PLACED ( 29000 0 ) N ;
    - cell_30 BUFx2_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - cell_31 BUFx2_ASAP7_75t_R + PLACED ( 31000 0 ) N ;
    - cell_32 BUFx2_ASAP7_75t_R + PLACED ( 32000 0 ) N ;
    - cell_33 BUFx2_ASAP7_75t_R + PLACED ( 33000 0 ) N ;
    - cell_34 BUFx2_ASAP7_75t_R + PLACED ( 34000 0 ) N ;
    - cell_35 BUFx2_ASAP7_75t_R + PLACED ( 35000 0 ) N ;
    - cell_36 BUFx2_ASAP7_75t_R + PLACED ( 36000 0 ) N ;
    - cell_37 BUFx2_ASAP7_75t_R + PLACED ( 37000 0 ) N ;
    - cell_38 BUFx2_ASAP7_75t_R + PLACED ( 38000 0 ) N ;
    - cell_39 BUFx2_ASAP7_75t_R + PLACED ( 39000 0 ) N ;
    - cell_40 BUFx2_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - cell_41 BUFx2_ASAP7_75t_R + PLACED ( 41000 0 ) N ;
    - cell_42 BUFx2_ASAP7_75t_R + PLACED ( 42000 0 ) N ;
    - cell_43 BUFx2_ASAP7_75t_R + PLACED ( 43000 0 ) N ;
    - cell_44 BUFx2_ASAP7_75t_R + PLACED ( 44000 0 ) N ;
    - cell_45 BUFx2_ASAP7_75t_R + PLACED ( 45000 0 ) N ;
    - cell_46 BUFx2_ASAP7_75t_R + PLACED ( 46000 0 ) N ;
    - cell_47 BUFx2_ASAP7_75t_R + PLACED ( 47000 0 ) N ;
    - cell_48 BUFx2_ASAP7_75t_R + PLACED ( 48000 0 ) N ;
    - cell_49 BUFx2_ASAP7_75t_R + PLACED ( 49000 0 ) N ;
    - cell_50 BUFx2_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
    - cell_51 BUFx2_ASAP7_75t_R + PLACED ( 51000 0 ) N ;
    - cell_52 BUFx2_ASAP7_75t_R + PLACED ( 52000 0 ) N ;
    - cell_53 BUFx2_ASAP7_75t_R + PLACED ( 53000 0 ) N ;
    - cell_54 BUFx2_ASAP7_75t_R + PLACED ( 54000 0 ) N ;
    - cell_55 BUFx2_ASAP7_75t_R + PLACED ( 55000 0 ) N ;
    - cell_56 BUFx2_ASAP7_75t_R + PLACED ( 56000 0 ) N ;
    - cell_57 BUFx2_ASAP7_75t_R + PLACED ( 57000 0 ) N ;
    - cell_58 BUFx2_ASAP7_75t_R + PLACED ( 58000 0 ) N ;
    - cell_59 BUFx2_ASAP7_75t_R + PLACED ( 59000 0 ) N ;
    - cell_60 BUFx2_ASAP7_75t_R + PLACED ( 60000 0 ) N ;
    - cell_61 BUFx2_ASAP7_75t_R + PLACED ( 61000 0 ) N ;
    - cell_62 BUFx2_ASAP7_75t_R + PLACED ( 62000 0 ) N ;
    - cell_63 BUFx2_ASAP7_75t_R + PLACED ( 63000 0 ) N ;
    - cell_64 BUFx2_ASAP7_75t_R + PLACED ( 64000 0 ) N ;
    - cell_65 BUFx2_ASAP7_75t_R + PLACED ( 65000 0 ) N ;
    - cell_66 BUFx2_ASAP7_75t_R + PLACED ( 66000 0 ) N ;
    - cell_67 BUFx2_ASAP7_75t_R + PLACED ( 67000 0 ) N ;
    - cell_68 BUFx2_ASAP7_75t_R + PLACED ( 68000 0 ) N ;
    - cell_69 BUFx2_ASAP7_75t_R + PLACED ( 69000 0 ) N ;
    - cell_70 BUFx2_ASAP7_75t_R + PLACED ( 70000 0 ) N ;
    - cell_71 BUFx2_ASAP7_75t_R + PLACED ( 71000 0 ) N ;
    - cell_72 BUFx2_ASAP7_75t_R + PLACED ( 72000 0 ) N ;
    - cell_73 BUFx2_ASAP7_75t_R + PLACED ( 73000 0 ) N ;
    - cell_74 BUFx2_ASAP7_75t_R + PLACED ( 74000 0 ) N ;
    - cell_75 BUFx2_ASAP7_75t_R + PLACED ( 75000 0 ) N ;
    - cell_76 BUFx2_ASAP7_75t_R + PLACED ( 76000 0 ) N ;
    - cell_77 BUFx2_ASAP7_75t_R + PLACED ( 77000 0 ) N ;
    - cell_78 BUFx2_ASAP7_75t_R + PLACED ( 78000 0 ) N ;
    - cell_79 BUFx2_ASAP7_75t_R + PLACED ( 79000 0 ) N ;
    - cell_80 BUFx2_ASAP7_75t_R + PLACED ( 80000 0 ) N ;
    - cell_81 BUFx2_ASAP7_75t_R + PLACED ( 81000 0 ) N ;
    - cell_82 BUFx2_ASAP7_75t_R + PLACED ( 82000 0 ) N ;
    - cell_83 BUFx2_ASAP7_75t_R + PLACED ( 83000 0 ) N ;
    - cell_84 BUFx2_ASAP7_75t_R + PLACED ( 84000 0 ) N ;
    - cell_85 BUFx2_ASAP7_75t_R + PLACED ( 85000 0 ) N ;
    - cell_86 BUFx2_ASAP7_75t_R + PLACED ( 86000 0 ) N ;
    - cell_87 BUFx2_ASAP7_75t_R + PLACED ( 87000 0 ) N ;
    - cell_88 BUFx2_ASAP7_75t_R + PLACED ( 88000 0 ) N ;
    - cell_89 BUFx2_ASAP7_75t_R + PLACED ( 89000 0 ) N ;
    - cell_90 BUFx2_ASAP7_75t_R + PLACED ( 90000 0 ) N ;
    - cell_91 BUFx2_ASAP7_75t_R + PLACED ( 91000 0 ) N ;
    - cell_92 BUFx2_ASAP7_75t_R + PLACED ( 92000 0 ) N ;
    - cell_93 BUFx2_ASAP7_75t_R + PLACED ( 93000 0 ) N ;
    - cell_94 BUFx2_ASAP7_75t_R + PLACED ( 94000 0 ) N ;
    - cell_95 BUFx2_ASAP7_75t_R + PLACED ( 95000 0 ) N ;
    - cell_96 BUFx2_ASAP7_75t_R + PLACED ( 96000 0 ) N ;
    - cell_97 BUFx2_ASAP7_75t_R + PLACED ( 97000 0 ) N ;
    - cell_98 BUFx2_ASAP7_75t_R + PLACED ( 98000 0 ) N ;
    - cell_99 BUFx2_ASAP7_75t_R + PLACED ( 99000 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_R + PLACED ( 6000 270 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R + PLACED ( 7000 270 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_R + PLACED ( 8000 270 ) N ;
    - FILLER_0_9 FILLER_ASAP7_75t_R + PLACED ( 9000 270 ) N ;
END COMPONENTS
END DESIGN
