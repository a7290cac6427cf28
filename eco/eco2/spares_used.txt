# ==========================================================================
# spares_used.txt : spare pins that ECO 1 and ECO 2 join to the design
# ==========================================================================
# cell                    pin   joined to
u_eri.u_spare_17.oa22     A1    u_eri.u_core_regs.uncorrectable_event$_DFF_P_/QN
u_eri.u_spare_17.oa22     B1    u_eri.u_core_regs.uncorrectable_seen$_DFF_P_/QN
u_eri.u_spare_17.oa22     Y     u_eri.u_spare_17.ao22/A2
u_eri.u_spare_17.ao22     A1    u_eri._073885_/Y
u_eri.u_spare_17.ao22     A2    u_eri.u_spare_17.oa22/Y
u_eri.u_spare_17.ao22     Y     u_eri.u_core_regs.table_valid$_DFFE_PP_/D
u_eri.u_spare_17.nor2     A     rebuffer4224/Y
u_eri.u_spare_17.nor2     B     u_eri._066619_/A1
u_eri.u_spare_17.nor2     Y     u_eri._066050_/B
