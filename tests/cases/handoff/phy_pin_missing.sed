# The PHY abstract without its phy_cke pin. The read-back must fail on it, naming the view.
/^  PIN phy_cke$/,/^  END phy_cke$/d
