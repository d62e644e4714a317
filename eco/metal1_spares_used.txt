# Spare cells used by release 1.3.1, metal revision 1, one name a line
spare_30_dff_0
spare_30_oai21_0
spare_30_nor2_0
spare_30_ao22_0
spare_30_inv_0
spare_05_ao22_0
