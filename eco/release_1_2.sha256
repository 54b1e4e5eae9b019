238dadbd6f168d2de6c02289fa7d2329b8cb50f141d183dc26a5aeff3666d516  6_final.def
3f7e6b13393a9ee1d1440f1dadcd6ca5eb1e90d3339bae51acdfce7adf0e5136  6_final.v
ab97e2c655bdae0e898a3ef8a59a6e3c5843738e18bb415d58eb4135339e54c9  6_final.gds
