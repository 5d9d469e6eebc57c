[tasks]
prove
pdr
without_reset_rule

[options]
prove: mode prove
prove: depth 1
prove: timeout 2400
pdr: mode prove
pdr: timeout 7200
without_reset_rule: mode bmc
without_reset_rule: depth 4
without_reset_rule: expect fail

[engines]
prove: smtbmc yices
without_reset_rule: smtbmc yices
pdr: abc pdr

[script]
prove: read_json completion_select.json
pdr: read_json completion_select.json
without_reset_rule: read_json completion_select_without_reset_rule.json
prep -top completion_select_check

[files]
prove: completion_select.json
pdr: completion_select.json
without_reset_rule: completion_select_without_reset_rule.json
