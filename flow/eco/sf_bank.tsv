# Release 1.2 metal change: one step of each error count for each lookup
# instance	pin	net

# Corrected count: any of the five count bits, at the adder's bit 0
spare_1_nor	A	_23232_
spare_1_nor	B	_23231_
spare_1_nor	Y	eco_single_none_1_4
spare_1_nand	A	net3972
spare_1_nand	B	net3974
spare_1_nand	Y	eco_single_any_2_3
spare_2_nand	A	net3970
spare_2_nand	B	eco_single_none_1_4
spare_2_nand	Y	eco_single_any_0_1_4
spare_2_nor	A	eco_single_any_2_3
spare_2_nor	B	eco_single_any_0_1_4
spare_2_nor	Y	eco_single_none
_46310_	A2	eco_single_none
_46309_	B	eco_single_none

# Corrected count: bits 1 to 4 of the step held at zero
_46313_	A	spare_1_low
_46317_	A	spare_1_low
spare_1_inv1	Y	eco_high
_46314_	A	eco_high
_46316_	CI	eco_high

# Uncorrectable count: B4 count bit 2 holds whether four or more ways were poisoned
spare_36_inv1	A	_23226_
spare_36_inv1	Y	eco_poison_below_4_2
spare_36_nor	A	_23228_
spare_36_nor	B	_23227_
spare_36_nor	Y	eco_poison_below_8
spare_36_nand	A	eco_poison_below_8
spare_36_nand	B	eco_poison_below_4_2
spare_36_nand	Y	eco_poison_four
u_resolve.b4_poison_count\[2\]$_DFF_P_	D	eco_poison_four

# Uncorrectable count: any of count bits 0, 1 and 2, at the adder's bit 0
spare_26_nand	A	_04530_
spare_26_nand	B	net4827
spare_26_nand	Y	eco_poison_any_0_2
spare_26_nor	A	eco_poison_any_0_2
spare_26_nor	B	_23138_
spare_26_nor	Y	eco_poison_none
_46232_	A2	eco_poison_none
_46231_	B	eco_poison_none

# Uncorrectable count: bits 1 to 4 of the step held at zero
_46234_	B	spare_1_low
_46239_	B	spare_1_low
_46235_	B	eco_high
_46237_	B	eco_high
