349c5aeea2698adc40f2be63ee474035811881038a7e9e7f74ae3c16fe56e7ea  csr_slice/6_final.def
384f288d1422e0a58b02332637065c1f671d5eb8e8184ca0c359e2ddd1aee049  csr_slice/6_final.gds
a9ca3b8213d635a255025abaf87473c04c973cefbd1528339579826674e437b0  csr_indexer/6_final.def
9f1f09718865f4fb42bb29527be3f44a28c488bb38a8a82e44f144448c5cb07a  csr_indexer/6_final.gds
