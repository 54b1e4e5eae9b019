c2a79b1ab039066e5dbccd441f316270733b36c8b708406149524590cfae0ac2  6_final.def
6d7116cbff772e153e1f492c1aa3b3eed2078000beb3cbeaf7ce34fad9e8464c  6_final.v
