102bc07242ed0c972a1eba72cdca8352178e3dbc9eb5b4e08e0872450eff3a3e  build/cal_lane/final.def
ba0523924472e85125962757d2307ee6bfb0782e0a48cb3069e8210fd80dfe78  build/cal_lane/final.gds
ccfb55c969b171db6213f223bf0a7666d507cf8bb44133fc8211250a1acc58eb  build/cal_top/eco.def
9d7557431e9b1f4c7b05034bafdb2fc021f8b409489578e4aa2d2bae01d4279f  build/cal_top/eco.gds
