349c5aeea2698adc40f2be63ee474035811881038a7e9e7f74ae3c16fe56e7ea  csr_slice/6_final.def
384f288d1422e0a58b02332637065c1f671d5eb8e8184ca0c359e2ddd1aee049  csr_slice/6_final.gds
0cb70ea75ad9bd58d4c8eae6d7189853ff1dad7a780ee36f86b0386830fcc98e  csr_indexer/6_final.def
8a078706c34816e342bc3984ba1cfe860415b0d9cdf6e345c42f7fb39fdaee51  csr_indexer/6_final.gds
