# the read state's A_CLK energy is labelled as the write state's
s/when : "A_MEN  & !A_WEN & A_REN";/when : "A_MEN  \& A_WEN \& !A_REN";/
