7cce1c6bbace1ca5b63655a6534b86ba1092eea82cdb2b7d8bc1e3f578ea1de0  6_final.def
796facce92e5066c5f11010bcd9f0080497b5f76af0a67ce9e5cb02f2d817772  6_final.v
